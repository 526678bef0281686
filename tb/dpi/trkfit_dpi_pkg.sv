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

  // Field tables
  import "DPI-C" function longint unsigned tb_table_entry(input int region);

endpackage
