// Behavioural model of the ECP5 EHXPLLL
//
// The model measures the reference period, derives the VCO period from the
// dividers and the feedback path, and after a fixed number of steady
// reference cycles starts all enabled outputs from one common edge with
// their CPHASE/FPHASE offsets, then raises LOCK. Dynamic phase stepping,
// standby and the enable inputs are not modelled. No timescale is set
// because every delay is derived from the measured period.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  localparam int STEADY_CYCLES = 16;

  localparam int FB_DIV = (FEEDBK_PATH == "CLKOS")  ? CLKOS_DIV  :
                          (FEEDBK_PATH == "CLKOS2") ? CLKOS2_DIV :
                          (FEEDBK_PATH == "CLKOS3") ? CLKOS3_DIV : CLKOP_DIV;

  realtime last_edge, ref_period, vco_period;
  int      steady;
  bit      running;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    last_edge = 0;
    ref_period = 0;
    vco_period = 0;
    steady = 0;
    running = 1'b0;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // Reference measurement and lock
  // RST is sampled on reference edges, which is enough for the testbenches
  always @(posedge CLKI) begin
    if (RST) begin
      steady  <= 0;
      running <= 1'b0;
      LOCK    <= 1'b0;
    end else begin
      if (last_edge > 0 && ref_period > 0 &&
          ($realtime - last_edge) > 0.999 * ref_period &&
          ($realtime - last_edge) < 1.001 * ref_period) begin
        if (steady < STEADY_CYCLES) steady <= steady + 1;
      end else begin
        steady <= 0;
      end
      if (last_edge > 0) ref_period = $realtime - last_edge;
      last_edge = $realtime;
      if (steady == STEADY_CYCLES - 1 && !running) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * FB_DIV);
        running <= 1'b1;
      end
      if (running && steady == STEADY_CYCLES) LOCK <= 1'b1;
    end
  end

  // Output dividers, each started from the same edge with its own phase.
  // Every edge is placed from the start time rather than from the edge
  // before, because delays rounded to the time precision would otherwise
  // add up, and two outputs of one VCO drifted 0.6 ns apart in 2 ms.
  function automatic realtime offset(int div, int cphase, int fphase);
    return ((cphase - (div - 1)) + fphase / 8.0) * vco_period + div * vco_period;
  endfunction

  always @(posedge running) begin
    if (CLKOP_ENABLE == "ENABLED")
      fork
        begin
          realtime start;
          longint  half;
          start = $realtime + offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
          half = 0;
          #(start - $realtime);
          while (running) begin
            CLKOP = (half % 2 == 0);
            half++;
            #(start + half * CLKOP_DIV * vco_period / 2 - $realtime);
          end
        end
      join_none
    if (CLKOS_ENABLE == "ENABLED")
      fork
        begin
          realtime start;
          longint  half;
          start = $realtime + offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
          half = 0;
          #(start - $realtime);
          while (running) begin
            CLKOS = (half % 2 == 0);
            half++;
            #(start + half * CLKOS_DIV * vco_period / 2 - $realtime);
          end
        end
      join_none
    if (CLKOS2_ENABLE == "ENABLED")
      fork
        begin
          realtime start;
          longint  half;
          start = $realtime + offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
          half = 0;
          #(start - $realtime);
          while (running) begin
            CLKOS2 = (half % 2 == 0);
            half++;
            #(start + half * CLKOS2_DIV * vco_period / 2 - $realtime);
          end
        end
      join_none
    if (CLKOS3_ENABLE == "ENABLED")
      fork
        begin
          realtime start;
          longint  half;
          start = $realtime + offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
          half = 0;
          #(start - $realtime);
          while (running) begin
            CLKOS3 = (half % 2 == 0);
            half++;
            #(start + half * CLKOS3_DIV * vco_period / 2 - $realtime);
          end
        end
      join_none
  end

endmodule
