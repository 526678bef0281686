// Model functions for the testbenches, from model/dpi/tb_dpi.h
package trkfit_dpi_pkg;

  // Generator modes
  localparam int GEN_CLEAN        = 0;
  localparam int GEN_MIXED        = 1;
  localparam int GEN_SHORT_FRAMES = 2;
  localparam int GEN_LARGE        = 3;

  // Event comparison status
  localparam int EVENT_PENDING    = 0;
  localparam int EVENT_NORMAL     = 1;
  localparam int EVENT_TRAILER_DIFFERS = 2;
  localparam int EVENT_UNKNOWN    = -1;

  // Setup
  import "DPI-C" function void tb_set_cuts(input int chi2_cut, input int pivot_floor, input int share_frac);
  import "DPI-C" function void tb_gen_pace(input int symbols);
  import "DPI-C" function int  tb_gen_start(input int seed, input int mode, input int events);

  // Directed events
  import "DPI-C" function int  tb_gen_directed(input int seed);
  import "DPI-C" function int  tb_gen_event(input int clean, input int few);
  import "DPI-C" function int  tb_gen_event_links(input int counts[4], input int hits[4]);
  import "DPI-C" function int  tb_gen_draw(input int bound);
  import "DPI-C" function int  tb_gen_event_mask(input int link_mask);
  import "DPI-C" function void tb_gen_delay(input int link, input int symbols);
  import "DPI-C" function int  tb_link_idle();

  // Input links
  import "DPI-C" function longint unsigned tb_link_next(input int link, input int throttle, input longint now_ns);
  import "DPI-C" function void tb_link_corrupt(input int link);

  // Output link and scoreboard
  import "DPI-C" function void tb_out_word(input longint unsigned word, input longint now_ns);
  import "DPI-C" function int  tb_event_result(input int number, output int matched, output int missing,
                                               output int unexpected);
  import "DPI-C" function int  tb_totals(output int matched, output int missing, output int unexpected,
                                         output int lost, output int alone);
  import "DPI-C" function longint tb_latency_max_ns();

  // Event account, fields in the order of tb_dpi.h
  localparam int ACC_CANDIDATES = 0, ACC_SENT = 1, ACC_GROUP = 2, ACC_ALONE = 3, ACC_TIMEOUTS = 4, ACC_LATE = 5,
                 ACC_WRONG = 6, ACC_DUPLICATES = 7, ACC_UNRECORDED = 8, ACC_LATE_MISSING = 9, ACC_LATE_EARLY = 10,
                 ACC_LATENCY_MAX_US = 11, ACC_TRAILER = 12, ACC_TRAILER_RECORDS = 13, ACC_GHOSTS = 14,
                 ACC_EVENT_FLAGS = 15, ACC_LINK_MASK = 16, ACC_ANNOUNCED = 17, ACC_TRAILER_US = 18, ACC_MODEL_TRACKS = 19,
                 ACC_UNMASKED = 20, ACC_FIELDS = 21;
  import "DPI-C" function int  tb_event_account(input int number, output int counts[ACC_FIELDS]);
  import "DPI-C" function int  tb_event_account_links(input int number, input int link_mask,
                                                      output int counts[ACC_FIELDS]);
  import "DPI-C" function longint tb_eoe_sent_ns(input int number, input int link);

  import "DPI-C" function longint tb_cand_sent_ns(input int number, input int candidate);
  import "DPI-C" function longint tb_record_sent_ns(input longint unsigned first_word);
  import "DPI-C" function int  tb_link_recorded(input int number, input int link, input longint after_ns,
                                                output int sent);

  // Field tables
  import "DPI-C" function longint unsigned tb_table_entry(input int region);

endpackage
