// Track-fit image: word formats and shared constants
package trkfit_pkg;

  // Clocks and time bases
  localparam int FIT_MHZ            = 90;
  localparam int TSTAMP_W           = 20;
  localparam int DISPATCH_DEADLINE  = 300 * FIT_MHZ;   // 27,000 fit_clk cycles
  localparam int EVENT_DEADLINE     = 340 * FIT_MHZ;   // 30,600 fit_clk cycles
  localparam int SKEW_ALLOWANCE     = 100 * FIT_MHZ;   //  9,000 fit_clk cycles

  // Sizes
  localparam int N_LINKS     = 4;
  localparam int N_ENGINES   = 12;
  localparam int N_LAYERS    = 12;
  localparam int MAX_HITS    = 12;
  localparam int MAX_SEEDS   = 3;
  localparam int SLOT_WORDS  = 16;
  localparam int PART_SLOTS  = 512;
  localparam int THROTTLE_ON  = 352;    // asserted above this occupancy
  localparam int THROTTLE_OFF = 288;    // released below this occupancy
  localparam int FRAME_MAX_WORDS = 200;
  localparam int EVENT_WINDOW  = 512;
  localparam int TRACK_STORE   = 1024;
  localparam int TABLE_ENTRIES = 2048;

  // Words
  localparam int WORD_W = 36;
  typedef logic [WORD_W-1:0] word_t;
  typedef logic [71:0]       beat_t;
  typedef logic [TSTAMP_W-1:0] tstamp_t;

  // Link word kinds, bits [35:34] of the first word of a candidate or marker
  localparam logic [1:0] KIND_CAND = 2'b00;
  localparam logic [1:0] KIND_EOE  = 2'b01;

  // Candidate header
  //   [35:34] kind = KIND_CAND
  //   [33:30] hit count, 0..12
  //   [29:28] seed-word count, 0..3
  //   [27:18] candidate index within its event on its link
  //   [17:16] link number; zero on the wire, set by the receiver
  //   [15:0]  event number
  function automatic logic [3:0]  hdr_hits (word_t w); return w[33:30]; endfunction
  function automatic logic [1:0]  hdr_seeds(word_t w); return w[29:28]; endfunction
  function automatic logic [9:0]  hdr_index(word_t w); return w[27:18]; endfunction
  function automatic logic [1:0]  hdr_link (word_t w); return w[17:16]; endfunction
  function automatic logic [15:0] hdr_event(word_t w); return w[15:0];  endfunction

  // End-of-event word
  //   [35:34] kind = KIND_EOE
  //   [33:28] reserved, zero
  //   [27:18] candidates sent by this link for the event
  //   [17:16] link number; zero on the wire, set by the receiver
  //   [15:0]  event number
  function automatic logic [9:0]  eoe_count(word_t w); return w[27:18]; endfunction

  // Seed words, every parameter signed 18 bits, LSB 1/64 mm of
  // displacement at dz = 1024 mm (see the specification, Track model)
  //   seed 0: [35:18] x0     [17:0] tx
  //   seed 1: [35:18] y0     [17:0] ty
  //   seed 2: [35:18] c      [17:0] vertex segment, zero in the shipping image
  localparam int PAR_W = 18;

  // Hit word
  //   [35:32] layer, 0..11
  //   [31:18] hit identifier (fibre channel of the cluster)
  //   [17:0]  measured coordinate, signed, LSB 1/64 mm
  localparam int HITID_W = 14;
  localparam int POS_W   = 18;
  function automatic logic [3:0]         hit_layer(word_t w); return w[35:32]; endfunction
  function automatic logic [HITID_W-1:0] hit_id   (word_t w); return w[31:18]; endfunction
  function automatic logic [POS_W-1:0]   hit_pos  (word_t w); return w[17:0];  endfunction

  // Output record kinds, bits [35:34] of the first record word
  localparam logic [1:0] REC_TRACK   = 2'b01;   // four words
  localparam logic [1:0] REC_FLAGGED = 2'b10;   // two words
  localparam logic [1:0] REC_TRAILER = 2'b11;   // two words

  // Record flags, bits [33:28] of the first record word
  localparam int FLAG_W = 6;
  localparam int FLAG_CHI2      = 0;   // still over the cut after three refits
  localparam int FLAG_FEW_HITS  = 1;   // fewer than six hits, not fitted
  localparam int FLAG_PIVOT     = 2;   // pivot below its floor, not fitted
  localparam int FLAG_TIMEOUT   = 3;   // dispatch deadline passed, not fitted
  localparam int FLAG_ALONE     = 4;   // event closed before arrival, not ghost-checked
  localparam int FLAG_LATE      = 5;   // left after the latency ceiling

  // Track record
  //   w0: [35:34] REC_TRACK [33:28] flags [27:24] hits used
  //       [23:12] candidate number {link, index} [11:0] event number, low bits
  //   w1: [35:16] a, LSB 1/256 mm     [15:0] y0, LSB 1/16 mm
  //   w2: [35:16] b, LSB 1/256 mm     [15:0] ty, LSB 1/16 mm
  //   w3: [35:18] c, LSB 1/64 mm      [17:8] q/p, zero in the shipping image
  //       [7:0] chi2, LSB 1/2, saturating
  //   Parameters are signed and saturate; LSBs are of displacement at dz = 1024 mm.
  // Flagged record
  //   w0: as the track record, kind REC_FLAGGED, hits = hit count received
  //   w1: [35:24] layers kept  [23:12] layers dropped  [11:0] chi2, LSB 1/2, saturating
  // Event trailer
  //   w0: [35:34] REC_TRAILER [33:30] links missing [29:28] zero
  //       [27:16] records sent in the event [15:0] event number
  //   w1: [35:24] candidates announced [23:12] ghosts removed [11:0] event flags
  localparam int EVF_DEADLINE  = 0;   // closed by the event deadline
  localparam int EVF_MISSING   = 1;   // announced candidates never returned
  localparam int EVF_SKEW      = 2;   // a link was marked missing by the skew allowance
  localparam int EVF_UNLOCKED  = 3;   // a link was not locked for this event
  localparam int EVF_STOREFULL = 4;   // a track of the event was sent alone, store full
  localparam int EVF_EVICTED   = 5;   // closed early because the window was full

  // Dispatch bus, eight beats a candidate, always
  //   beat 0: [71:36] header (link set)  [35:0] seed 0
  //   beat 1: [71:36] seed 1             [35:0] seed 2
  //   beat 2..7: [71:36] hit 2k-4        [35:0] hit 2k-3
  // Missing seed words and hit slots are zero. Sideband timestamp on beat 0.
  localparam int DISPATCH_BEATS = 8;

  // Result message, engine or timeout path to the merger, five beats
  //   beat 0: [71:36] record w0  [35:0] record w1
  //   beat 1: [71:36] record w2  [35:0] record w3  (zero for a two-word record)
  //   beat 2: [69:0] hit identifiers of layers 0..4, 14 bits each, layer 0 lowest
  //   beat 3: [69:0] hit identifiers of layers 5..9
  //   beat 4: [27:0] hit identifiers of layers 10, 11  [39:28] layers used
  //           [59:40] commit timestamp  [71:60] zero
  localparam int RESULT_BEATS = 5;

  // Field-table entry
  //   [35:18] k, cubic correction, signed, LSB 2^-16, k = kappa * 1024 mm
  //   [17:0]  q/p coefficient, zero in the shipping image
  // Region index, 11 bits: {tx bin (6), |ty| bin (5)}
  //   tx bin  = clamp((tx >>> 11) + 32, 0, 63)
  //   |ty| bin = clamp(|ty| >> 11, 0, 31)
  function automatic logic [10:0] region_index(logic signed [17:0] tx, logic signed [17:0] ty);
    logic signed [17:0] txb;
    logic        [17:0] tya;
    logic [5:0] bx;
    logic [4:0] by;
    txb = (tx >>> 11) + 18'sd32;
    if (txb < 0)        bx = 6'd0;
    else if (txb > 63)  bx = 6'd63;
    else                bx = txb[5:0];
    tya = ty[17] ? 18'(-ty) : ty;
    if ((tya >> 11) > 31) by = 5'd31;
    else                  by = 5'(tya >> 11);
    return {bx, by};
  endfunction

endpackage
