// Receive MAC: frames for our address into the receive FIFO, kept only with a good FCS.
// Bytes pass a five-byte delay line, so the FCS never enters the FIFO and the last byte
// written carries the end-of-frame flag. A frame that fails the FCS, carries RX_ER, has a
// bad length or overflows the FIFO is rolled back, and each outcome toggles a count level.
module eth_rx_mac #(
  parameter logic [47:0] MAC_ADDR = 48'h02_00_00_00_00_01
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  rxd,
  input  logic        rx_dv,
  input  logic        rx_er,

  output logic        fifo_write,
  output logic [8:0]  fifo_data,        // {last, byte}
  output logic        fifo_commit,
  output logic        fifo_rollback,
  input  logic [11:0] fifo_free,

  output logic        good_toggle,
  output logic        bad_toggle,
  output logic        overflow_toggle
);

  import ctrl_crc_pkg::*;

  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;   // register after a frame and its own FCS
  localparam int MIN_LENGTH = 64;
  localparam int MAX_LENGTH = 1522;

  typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, CLOSE, SKIP} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [10:0] length;
  logic        dest_byte;        // length below 6, kept as a flag beside the count
  logic        dest_last;        // length is 5
  logic [39:0] held;
  logic [2:0]  held_count;
  logic        mine;
  logic        broadcast;
  logic        error_seen;
  logic        overflow;
  logic        good;
  logic        frame_good;
  logic        frame_room;
  logic        toggle_good = 1'b0;
  logic        toggle_bad = 1'b0;
  logic        toggle_overflow = 1'b0;
  logic [7:0]  own_byte;

  assign own_byte = MAC_ADDR[8*(5 - int'(length[2:0])) +: 8];

  always_comb
    good = !error_seen && !overflow && (mine || broadcast) && crc == CRC32_RESIDUE &&
           length >= 11'(MIN_LENGTH) && length <= 11'(MAX_LENGTH);

  always_ff @(posedge clk) begin
    fifo_write    <= 1'b0;
    fifo_commit   <= 1'b0;
    fifo_rollback <= 1'b0;

    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        // A preamble byte in the first cycle after the reset starts a frame. Any other byte
        // with RX_DV belongs to a frame that began during the reset and is skipped.
        IDLE:
          if (!rx_dv || (!rx_er && rxd == 8'h55))
            state <= PREAMBLE;

        PREAMBLE:
          if (rx_dv && !rx_er && rxd == 8'hD5) begin
            state      <= FRAME;
            crc        <= CRC32_INIT;
            length     <= '0;
            dest_byte  <= 1'b1;
            dest_last  <= 1'b0;
            held_count <= '0;
            mine       <= 1'b1;
            broadcast  <= 1'b1;
            error_seen <= 1'b0;
            overflow   <= 1'b0;
          end else if (rx_dv && rxd != 8'h55) begin
            state <= SKIP;
          end

        FRAME:
          if (rx_dv) begin
            crc       <= crc32_byte(crc, rxd);
            held      <= {held[31:0], rxd};
            if (held_count != 3'd5)
              held_count <= held_count + 1'b1;
            if (length != 11'(MAX_LENGTH + 1))
              length <= length + 1'b1;
            dest_byte <= length < 11'd5;
            dest_last <= length == 11'd4;
            if (rx_er)
              error_seen <= 1'b1;
            if (dest_byte) begin
              if (rxd != own_byte) mine <= 1'b0;
              if (rxd != 8'hFF)    broadcast <= 1'b0;
            end

            // free space is one write behind, so one word is kept spare
            if (held_count == 3'd5) begin
              if (fifo_free <= 12'd1 || overflow)
                overflow <= 1'b1;
              else
                fifo_write <= 1'b1;
              fifo_data <= {1'b0, held[39:32]};
            end

            if (dest_last && !(mine && rxd == own_byte) && !(broadcast && rxd == 8'hFF)) begin
              fifo_rollback <= 1'b1;
              state         <= SKIP;
            end
          end else begin
            frame_good <= good;
            frame_room <= fifo_free > 12'd1;
            state      <= CLOSE;
          end

        // The checks were registered in the cycle before. The oldest held byte is the last
        // one before the FCS.
        CLOSE: begin
          if (frame_good && frame_room) begin
            fifo_write  <= 1'b1;
            fifo_data   <= {1'b1, held[39:32]};
            fifo_commit <= 1'b1;
            toggle_good <= !toggle_good;
          end else begin
            fifo_rollback <= 1'b1;
            if (frame_good || overflow)
              toggle_overflow <= !toggle_overflow;
            else
              toggle_bad <= !toggle_bad;
          end
          state <= PREAMBLE;
        end

        SKIP:
          if (!rx_dv)
            state <= PREAMBLE;

        default: state <= IDLE;
      endcase
    end
  end

  assign good_toggle     = toggle_good;
  assign bad_toggle      = toggle_bad;
  assign overflow_toggle = toggle_overflow;

endmodule
