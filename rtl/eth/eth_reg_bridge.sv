// Register bus crossing from eth_tx_clk to ctrl_clk on a four-phase handshake
module eth_reg_bridge (
  input  logic        eth_clk,
  input  logic        eth_rst,
  input  logic        req,              // one cycle; we, addr and wdata held until ack
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack,              // one cycle, with rdata
  output logic [31:0] rdata,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // eth side
  typedef enum logic [1:0] {IDLE, ARM, WAIT_ACK, WAIT_DROP} side_t;

  side_t       state = IDLE;
  logic        request = 1'b0;
  logic        pending = 1'b0;
  logic        orphan = 1'b0;
  logic        done = 1'b0;
  logic        done_seen;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] result;

  ctrl_sync u_done_sync (.clk(eth_clk), .d(done), .q(done_seen));

  // A request may arrive while the last handshake is still being closed, so it is marked
  // pending. The master holds we, addr and wdata until its ack, so the held fields are
  // taken from them only when the handshake starts, and move only between handshakes.
  //
  // An eth_rst does not cut an open handshake, because the ctrl side would then see its
  // fields change under an access it has already started. The handshake runs to its end
  // through the reset and its result is discarded (orphan), and a request made after the
  // reset waits for it.
  always_ff @(posedge eth_clk) begin
    ack <= 1'b0;

    if (req && !eth_rst)
      pending <= 1'b1;

    case (state)
      IDLE:
        if (pending && !done_seen && !eth_rst) begin
          hold_we    <= we;
          hold_addr  <= addr;
          hold_wdata <= wdata;
          pending    <= 1'b0;
          state      <= ARM;
        end
      ARM:
        if (eth_rst) begin
          state <= IDLE;
        end else begin
          request <= 1'b1;
          state   <= WAIT_ACK;
        end
      WAIT_ACK:
        if (done_seen) begin
          ack     <= !orphan && !eth_rst;
          rdata   <= result;
          request <= 1'b0;
          orphan  <= 1'b0;
          state   <= WAIT_DROP;
        end else if (eth_rst) begin
          orphan <= 1'b1;
        end
      WAIT_DROP:
        if (!done_seen)
          state <= IDLE;
    endcase

    if (eth_rst)
      pending <= 1'b0;
  end

  // ctrl side
  typedef enum logic [1:0] {C_IDLE, C_ACCESS, C_DONE} ctrl_t;

  ctrl_t cstate = C_IDLE;
  logic  request_seen;

  ctrl_sync u_request_sync (.clk(ctrl_clk), .d(request), .q(request_seen));

  assign reg_we    = hold_we;
  assign reg_addr  = hold_addr;
  assign reg_wdata = hold_wdata;

  always_ff @(posedge ctrl_clk) begin
    reg_req <= 1'b0;
    if (ctrl_rst) begin
      cstate <= C_IDLE;
      done   <= 1'b0;
    end else begin
      case (cstate)
        C_IDLE:
          if (request_seen && !done) begin
            reg_req <= 1'b1;
            cstate  <= C_ACCESS;
          end else if (!request_seen) begin
            done <= 1'b0;
          end
        C_ACCESS:
          if (reg_ack) begin
            result <= reg_rdata;
            done   <= 1'b1;
            cstate <= C_IDLE;
          end
        default: cstate <= C_IDLE;
      endcase
    end
  end

endmodule
