// Behavioural model of the ECP5 MULT18X18D multiplier
//
// A, B and C each pass an optional input register, the product an optional
// pipeline register and an optional output register. Each register picks
// its clock, enable and reset from the four CLK/CE/RST inputs by parameter.
// The shift chain (SRIA/SRIB, SOURCEA/SOURCEB) selects the shift input in
// place of A or B. CAS_MATCH_REG and the HIGHSPEED_CLK option are not modelled.
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  wire CLK3, CLK2, CLK1, CLK0,
  input  wire CE3, CE2, CE1, CE0,
  input  wire RST3, RST2, RST1, RST0,
  input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output wire SIGNEDP
);

  wire [3:0] clk = {CLK3, CLK2, CLK1, CLK0};
  wire [3:0] ce  = {CE3, CE2, CE1, CE0};
  wire [3:0] rst = {RST3, RST2, RST1, RST0};

  // Register selection: "CLKn", "CEn" and "RSTn" give n, "NONE" gives -1
  `define MULT_SELECT(name) \
    (((name) == "CLK0" || (name) == "CE0" || (name) == "RST0") ? 0 : \
     ((name) == "CLK1" || (name) == "CE1" || (name) == "RST1") ? 1 : \
     ((name) == "CLK2" || (name) == "CE2" || (name) == "RST2") ? 2 : \
     ((name) == "CLK3" || (name) == "CE3" || (name) == "RST3") ? 3 : -1)

  localparam int A_CLK = `MULT_SELECT(REG_INPUTA_CLK);
  localparam int B_CLK = `MULT_SELECT(REG_INPUTB_CLK);
  localparam int C_CLK = `MULT_SELECT(REG_INPUTC_CLK);
  localparam int P_CLK = `MULT_SELECT(REG_PIPELINE_CLK);
  localparam int O_CLK = `MULT_SELECT(REG_OUTPUT_CLK);
  localparam bit ASYNC = (RESETMODE == "ASYNC");

  // Operand selection
  wire [17:0] a_in = SOURCEA ? {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0} : {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = SOURCEB ? {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0} : {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire [17:0] c_in = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

  reg  [17:0] a_reg, b_reg, c_reg;
  reg         signa_reg, signb_reg;
  reg  [35:0] pipe_reg, out_reg;
  reg         signp_pipe, signp_out;

  initial begin
    a_reg = '0; b_reg = '0; c_reg = '0;
    signa_reg = 1'b0; signb_reg = 1'b0;
    pipe_reg = '0; out_reg = '0;
    signp_pipe = 1'b0; signp_out = 1'b0;
  end

  wire [17:0] a_op  = (A_CLK < 0) ? a_in : a_reg;
  wire [17:0] b_op  = (B_CLK < 0) ? b_in : b_reg;
  wire        sa_op = (A_CLK < 0) ? SIGNEDA : signa_reg;
  wire        sb_op = (B_CLK < 0) ? SIGNEDB : signb_reg;

  // Product
  wire signed [36:0] a_ext = {{19{sa_op & a_op[17]}}, a_op};
  wire signed [36:0] b_ext = {{19{sb_op & b_op[17]}}, b_op};
  wire signed [73:0] full  = a_ext * b_ext;
  wire [35:0] product = full[35:0];
  wire        signp   = sa_op | sb_op;

  wire [35:0] p_stage = (P_CLK < 0) ? product : pipe_reg;
  wire        s_stage = (P_CLK < 0) ? signp   : signp_pipe;
  wire [35:0] p_final = (O_CLK < 0) ? p_stage : out_reg;
  wire        s_final = (O_CLK < 0) ? s_stage : signp_out;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_final;
  assign SIGNEDP = s_final;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_op;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_op;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = (C_CLK < 0) ? c_in : c_reg;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a_op;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b_op;

  // Registers
  generate
    if (A_CLK >= 0) begin : g_a
      localparam int E = `MULT_SELECT(REG_INPUTA_CE), R = `MULT_SELECT(REG_INPUTA_RST);
      always @(posedge clk[A_CLK] or posedge (ASYNC & rst[R]))
        if (rst[R]) begin
          a_reg <= '0;
          signa_reg <= 1'b0;
        end else if (ce[E]) begin
          a_reg <= a_in;
          signa_reg <= SIGNEDA;
        end
    end
    if (B_CLK >= 0) begin : g_b
      localparam int E = `MULT_SELECT(REG_INPUTB_CE), R = `MULT_SELECT(REG_INPUTB_RST);
      always @(posedge clk[B_CLK] or posedge (ASYNC & rst[R]))
        if (rst[R]) begin
          b_reg <= '0;
          signb_reg <= 1'b0;
        end else if (ce[E]) begin
          b_reg <= b_in;
          signb_reg <= SIGNEDB;
        end
    end
    if (C_CLK >= 0) begin : g_c
      localparam int E = `MULT_SELECT(REG_INPUTC_CE), R = `MULT_SELECT(REG_INPUTC_RST);
      always @(posedge clk[C_CLK] or posedge (ASYNC & rst[R]))
        if (rst[R])      c_reg <= '0;
        else if (ce[E])  c_reg <= c_in;
    end
    if (P_CLK >= 0) begin : g_pipe
      localparam int E = `MULT_SELECT(REG_PIPELINE_CE), R = `MULT_SELECT(REG_PIPELINE_RST);
      always @(posedge clk[P_CLK] or posedge (ASYNC & rst[R]))
        if (rst[R]) begin
          pipe_reg <= '0;
          signp_pipe <= 1'b0;
        end else if (ce[E]) begin
          pipe_reg <= product;
          signp_pipe <= signp;
        end
    end
    if (O_CLK >= 0) begin : g_out
      localparam int E = `MULT_SELECT(REG_OUTPUT_CE), R = `MULT_SELECT(REG_OUTPUT_RST);
      always @(posedge clk[O_CLK] or posedge (ASYNC & rst[R]))
        if (rst[R]) begin
          out_reg <= '0;
          signp_out <= 1'b0;
        end else if (ce[E]) begin
          out_reg <= p_stage;
          signp_out <= s_stage;
        end
    end
  endgenerate

endmodule

`undef MULT_SELECT
