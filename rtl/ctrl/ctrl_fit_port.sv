// Command channel from ctrl_clk to fit_clk: table writes, fit settings, tables_valid, counter clear.
// Every command crosses on a four-phase request and acknowledge handshake, with the payload
// held still from a cycle before the request until the acknowledge is seen. The fit side acts
// on a command only out of reset, and the settings and tables_valid it drives keep their
// values across a fit_clk reset, because the tables in the engines' memories do too.
module ctrl_fit_port #(
  parameter logic [15:0] CHI2_CUT_INIT    = 16'd0,
  parameter logic [15:0] PIVOT_FLOOR_INIT = 16'd0,
  parameter logic [4:0]  SHARE_FRAC_INIT  = 5'd0
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [1:0]  cmd_kind,
  input  logic [10:0] cmd_addr,
  input  logic [52:0] cmd_data,

  input  logic        fit_clk,
  input  logic        fit_rst,
  output logic        tbl_wr_en,
  output logic [10:0] tbl_wr_addr,
  output logic [35:0] tbl_wr_data,
  output logic        tables_valid,
  output logic [15:0] chi2_cut,
  output logic [15:0] pivot_floor,
  output logic [4:0]  share_frac,
  output logic [15:0] spy_prescale,
  output logic        clear_start,
  input  logic        clear_busy
);

  localparam logic [1:0] KIND_TABLE    = 2'd0;
  localparam logic [1:0] KIND_SETTINGS = 2'd1;
  localparam logic [1:0] KIND_VALID    = 2'd2;
  localparam logic [1:0] KIND_CLEAR    = 2'd3;

  // ctrl side
  typedef enum logic [1:0] {IDLE, ARM, WAIT_ACK, WAIT_DROP} side_t;

  side_t       state = IDLE;
  logic        request = 1'b0;
  logic        ack_seen;
  logic [1:0]  hold_kind;
  logic [10:0] hold_addr;
  logic [52:0] hold_data;
  logic        ack;

  ctrl_sync u_ack_sync (.clk(ctrl_clk), .d(ack), .q(ack_seen));

  assign cmd_ready = state == IDLE && !ack_seen && !ctrl_rst;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (cmd_valid && cmd_ready) begin
            hold_kind <= cmd_kind;
            hold_addr <= cmd_addr;
            hold_data <= cmd_data;
            state     <= ARM;
          end
        ARM: begin
          request <= 1'b1;
          state   <= WAIT_ACK;
        end
        WAIT_ACK:
          if (ack_seen) begin
            request <= 1'b0;
            state   <= WAIT_DROP;
          end
        WAIT_DROP:
          if (!ack_seen)
            state <= IDLE;
      endcase
    end
  end

  // fit side
  logic request_seen;
  logic clearing = 1'b0;
  logic ack_r = 1'b0;
  logic valid_r = 1'b0;
  logic [15:0] chi2_cut_r = CHI2_CUT_INIT;
  logic [15:0] pivot_floor_r = PIVOT_FLOOR_INIT;
  logic [4:0]  share_frac_r = SHARE_FRAC_INIT;
  logic [15:0] spy_prescale_r = '0;
  logic        wr_en_r = 1'b0;
  logic [10:0] wr_addr_r = '0;
  logic [35:0] wr_data_r = '0;
  logic        clear_start_r = 1'b0;

  ctrl_sync u_request_sync (.clk(fit_clk), .d(request), .q(request_seen));

  always_ff @(posedge fit_clk) begin
    wr_en_r       <= 1'b0;
    clear_start_r <= 1'b0;

    if (!request_seen) begin
      ack_r <= 1'b0;
    end else if (!ack_r && !clearing && !fit_rst) begin
      case (hold_kind)
        KIND_TABLE: begin
          wr_en_r     <= 1'b1;
          wr_addr_r   <= hold_addr;
          wr_data_r   <= hold_data[35:0];
          ack_r       <= 1'b1;
        end
        KIND_SETTINGS: begin
          chi2_cut_r     <= hold_data[15:0];
          pivot_floor_r  <= hold_data[31:16];
          share_frac_r   <= hold_data[36:32];
          spy_prescale_r <= hold_data[52:37];
          ack_r          <= 1'b1;
        end
        KIND_VALID: begin
          valid_r <= hold_data[0];
          ack_r   <= 1'b1;
        end
        KIND_CLEAR: begin
          clear_start_r <= 1'b1;
          clearing      <= 1'b1;
        end
      endcase
    end

    // the clear is acknowledged only when every counter has been zeroed
    if (clearing && !clear_start_r && !clear_busy) begin
      clearing <= 1'b0;
      ack_r    <= 1'b1;
    end
  end

  assign ack          = ack_r;
  assign tbl_wr_en    = wr_en_r;
  assign tbl_wr_addr  = wr_addr_r;
  assign tbl_wr_data  = wr_data_r;
  assign tables_valid = valid_r;
  assign chi2_cut     = chi2_cut_r;
  assign pivot_floor  = pivot_floor_r;
  assign share_frac   = share_frac_r;
  assign spy_prescale = spy_prescale_r;
  assign clear_start  = clear_start_r;

endmodule
