// SPI flash engine: table load at boot, page read, page program, sector erase and status read.
// One byte-wide SPI shifter runs at half of ctrl_clk and the state machine below strings the
// commands together. The table loader streams a copy into the fit-side tables entry by entry,
// checks its CRC-32 at the end, and falls back to the second copy when the first is bad.
// Program and erase below the end of the golden image are refused before any byte is sent.
module ctrl_flash #(
  parameter logic [23:0] COPY_A = 24'h80_0000,
  parameter logic [23:0] COPY_B = 24'h81_0000,
  parameter int          POLL_LIMIT_LOG2 = 22      // status polls give up after about 1.5 s
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  // pins; sck leaves through USRMCLK
  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  // host operations
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [23:8] cmd_addr,
  output logic        busy,
  output logic        refused,          // one cycle, golden range
  output logic        dropped,          // one cycle, arrived while busy
  output logic        poll_timeout,     // one cycle
  output logic [7:0]  status_byte,

  // page buffer, host side, one cycle read latency; the host owns it only while idle
  input  logic        buf_we,
  input  logic [5:0]  buf_addr,
  input  logic [31:0] buf_wdata,
  output logic [31:0] buf_rdata,

  // table load
  output logic        load_busy,
  output logic        copy_a_bad,
  output logic        copy_b_bad,
  output logic        ld_valid,
  input  logic        ld_ready,
  output logic        ld_table,         // table entry, or else a tables_valid value in ld_data[0]
  output logic [10:0] ld_addr,
  output logic [35:0] ld_data
);

  import ctrl_crc_pkg::*;

  localparam logic [2:0] OP_READ    = 3'd1;
  localparam logic [2:0] OP_PROGRAM = 3'd2;
  localparam logic [2:0] OP_ERASE   = 3'd3;
  localparam logic [2:0] OP_STATUS  = 3'd4;
  localparam logic [2:0] OP_LOAD    = 3'd5;

  localparam logic [7:0] SPI_READ    = 8'h03;
  localparam logic [7:0] SPI_PROGRAM = 8'h02;
  localparam logic [7:0] SPI_ERASE   = 8'h20;
  localparam logic [7:0] SPI_WREN    = 8'h06;
  localparam logic [7:0] SPI_RDSR    = 8'h05;

  localparam int TABLE_BYTES = 5 * 2048;
  localparam int COPY_BYTES  = TABLE_BYTES + 4;

  // byte shifter, SPI mode 0
  logic       spi_go;
  logic [7:0] spi_tx;
  logic       spi_active;
  logic       spi_done;
  logic [7:0] spi_rx;
  logic [2:0] spi_bit;
  logic [6:0] shift_out;
  logic [6:0] shift_in;
  logic       sck;
  logic       mosi;

  // MISO is captured on the falling ctrl_clk edge before the one that launches the falling
  // SCK, 30 ns after the previous falling SCK was launched. The bit then has 30 ns to arrive
  // and stays 10 ns plus the SCK output delay after capture, so hold no longer rests on the
  // delay through USRMCLK.
  logic miso_seen;

  always_ff @(negedge ctrl_clk)
    miso_seen <= flash_miso;

  always_ff @(posedge ctrl_clk) begin
    spi_done <= 1'b0;
    if (ctrl_rst) begin
      spi_active <= 1'b0;
      sck        <= 1'b0;
      mosi       <= 1'b0;
    end else if (spi_active) begin
      if (!sck) begin
        sck <= 1'b1;
      end else begin
        sck      <= 1'b0;
        shift_in <= {shift_in[5:0], miso_seen};
        if (spi_bit == 3'd7) begin
          spi_active <= 1'b0;
          spi_done   <= 1'b1;
          spi_rx     <= {shift_in, miso_seen};
        end else begin
          spi_bit   <= spi_bit + 1'b1;
          mosi      <= shift_out[6];
          shift_out <= {shift_out[5:0], 1'b0};
        end
      end
    end else if (spi_go) begin
      spi_active <= 1'b1;
      spi_bit    <= '0;
      mosi       <= spi_tx[7];
      shift_out  <= spi_tx[6:0];
    end
  end

  assign flash_sck  = sck;
  assign flash_mosi = mosi;

  // page buffer, 64 words, flash byte 4w+k in bits 8k+7..8k of word w
  logic [31:0] page [64];
  logic [5:0]  page_addr;
  logic        page_we;
  logic [31:0] page_wdata;
  logic [31:0] page_q;
  logic [5:0]  own_addr;
  logic [5:0]  own_waddr;
  logic        own_we;
  logic [31:0] own_wdata;

  assign page_addr  = busy ? own_addr : buf_addr;
  assign page_we    = busy ? own_we : buf_we;
  assign page_wdata = busy ? own_wdata : buf_wdata;

  always_ff @(posedge ctrl_clk) begin
    if (page_we)
      page[page_addr] <= page_wdata;
    page_q <= page[page_addr];
  end

  assign buf_rdata = page_q;

  // command sequencer
  typedef enum logic [3:0] {
    S_IDLE, S_INVALIDATE, S_WREN, S_CMD, S_ADDR, S_READ, S_WRITE, S_PUT,
    S_GAP, S_POLL_CMD, S_POLL, S_CHECK, S_VALIDATE
  } state_t;

  state_t      state;
  state_t      after_gap;
  logic [2:0]  op;
  logic [23:0] addr;
  logic        waiting;
  logic        settle;
  logic [13:0] count;
  logic [2:0]  gap;
  logic [31:0] crc;
  logic [31:0] crc_stored;
  logic [35:0] entry;
  logic [2:0]  entry_bytes;
  logic [10:0] entry_index;
  logic [23:0] word;
  logic        second_copy;
  logic        boot_pending;
  logic        golden;
  logic [POLL_LIMIT_LOG2-1:0] poll_count;
  logic [7:0]  opcode;
  logic [7:0]  out_byte;

  assign golden = cmd_addr[23:22] == 2'b00;
  assign busy   = state != S_IDLE;
  assign load_busy = busy && op == OP_LOAD;
  assign own_addr  = own_we ? own_waddr : count[7:2];
  assign out_byte  = 8'(page_q >> {count[1:0], 3'b000});

  always_comb
    case (op)
      OP_PROGRAM: opcode = SPI_PROGRAM;
      OP_ERASE:   opcode = SPI_ERASE;
      OP_STATUS:  opcode = SPI_RDSR;
      default:    opcode = SPI_READ;
    endcase

  always_ff @(posedge ctrl_clk) begin
    spi_go       <= 1'b0;
    own_we       <= 1'b0;
    refused      <= 1'b0;
    dropped      <= 1'b0;
    poll_timeout <= 1'b0;

    if (ctrl_rst) begin
      state        <= S_IDLE;
      op           <= OP_LOAD;
      flash_cs_n   <= 1'b1;
      waiting      <= 1'b0;
      ld_valid     <= 1'b0;
      boot_pending <= 1'b1;
      copy_a_bad   <= 1'b0;
      copy_b_bad   <= 1'b0;
      status_byte  <= '0;
      gap          <= '0;
      settle       <= 1'b0;
    end else begin
      if (cmd_valid && busy)
        dropped <= 1'b1;
      if (ld_valid && ld_ready)
        ld_valid <= 1'b0;

      case (state)
        S_IDLE:
          if (boot_pending || (cmd_valid && cmd_op == OP_LOAD)) begin
            boot_pending <= 1'b0;
            op           <= OP_LOAD;
            state        <= S_INVALIDATE;
          end else if (cmd_valid && (cmd_op == OP_PROGRAM || cmd_op == OP_ERASE) && golden) begin
            refused <= 1'b1;
          end else if (cmd_valid && cmd_op >= OP_READ && cmd_op <= OP_STATUS) begin
            op    <= cmd_op;
            addr  <= {cmd_addr[23:12], cmd_op == OP_ERASE ? 4'h0 : cmd_addr[11:8], 8'h00};
            if (cmd_op == OP_PROGRAM || cmd_op == OP_ERASE)
              state <= S_WREN;
            else
              state <= S_CMD;
          end

        // tables_valid falls before the first entry is overwritten
        S_INVALIDATE:
          if (!ld_valid) begin
            ld_valid    <= 1'b1;
            ld_table    <= 1'b0;
            ld_data     <= '0;
          end else if (ld_ready) begin
            ld_valid    <= 1'b0;
            copy_a_bad  <= 1'b0;
            copy_b_bad  <= 1'b0;
            second_copy <= 1'b0;
            addr        <= COPY_A;
            state       <= S_CMD;
          end

        S_WREN:
          if (!waiting) begin
            flash_cs_n <= 1'b0;
            spi_tx     <= SPI_WREN;
            spi_go     <= 1'b1;
            waiting    <= 1'b1;
          end else if (spi_done) begin
            waiting   <= 1'b0;
            after_gap <= S_CMD;
            state     <= S_GAP;
          end

        S_CMD:
          if (!waiting) begin
            flash_cs_n  <= 1'b0;
            spi_tx      <= opcode;
            spi_go      <= 1'b1;
            waiting     <= 1'b1;
            count       <= '0;
            crc         <= CRC32_INIT;
            entry_bytes <= '0;
            entry_index <= '0;
          end else if (spi_done) begin
            waiting <= 1'b0;
            if (op == OP_STATUS)
              state <= S_READ;
            else
              state <= S_ADDR;
          end

        S_ADDR:
          if (!waiting) begin
            spi_tx  <= addr[23:16];
            spi_go  <= 1'b1;
            waiting <= 1'b1;
          end else if (spi_done) begin
            waiting <= 1'b0;
            addr    <= {addr[15:0], addr[23:16]};
            count   <= count + 1'b1;
            if (count == 14'd2) begin
              count  <= '0;
              settle <= 1'b1;
              case (op)
                OP_PROGRAM: state <= S_WRITE;
                OP_ERASE: begin
                  after_gap <= S_POLL_CMD;
                  state     <= S_GAP;
                end
                default:    state <= S_READ;
              endcase
            end
          end

        S_READ:
          if (!waiting) begin
            spi_tx  <= 8'h00;
            spi_go  <= 1'b1;
            waiting <= 1'b1;
          end else if (spi_done) begin
            waiting <= 1'b0;
            count   <= count + 1'b1;
            case (op)
              OP_STATUS: begin
                status_byte <= spi_rx;
                after_gap   <= S_IDLE;
                state       <= S_GAP;
              end
              OP_READ: begin
                word <= {spi_rx, word[23:8]};
                if (count[1:0] == 2'd3) begin
                  own_we    <= 1'b1;
                  own_waddr <= count[7:2];
                  own_wdata <= {spi_rx, word};
                end
                if (count == 14'd255) begin
                  after_gap <= S_IDLE;
                  state     <= S_GAP;
                end
              end
              // The next byte of a table copy starts at once, and each entry is handed on
              // while the bytes of the next one arrive, so a copy costs 18 cycles a byte.
              // The read waits in S_PUT only if the entry before has not been taken yet.
              default: begin
                waiting <= 1'b1;
                spi_go  <= 1'b1;
                if (count < 14'(TABLE_BYTES)) begin
                  crc         <= crc32_byte(crc, spi_rx);
                  entry       <= {entry[27:0], spi_rx};
                  entry_bytes <= entry_bytes == 3'd4 ? 3'd0 : entry_bytes + 1'b1;
                  if (entry_bytes == 3'd4 && !ld_valid) begin
                    ld_valid    <= 1'b1;
                    ld_table    <= 1'b1;
                    ld_addr     <= entry_index;
                    ld_data     <= {entry[27:0], spi_rx};
                    entry_index <= entry_index + 1'b1;
                  end else if (entry_bytes == 3'd4) begin
                    waiting <= 1'b0;
                    spi_go  <= 1'b0;
                    state   <= S_PUT;
                  end
                end else begin
                  crc_stored <= {spi_rx, crc_stored[31:8]};
                end
                if (count == 14'(COPY_BYTES - 1)) begin
                  waiting   <= 1'b0;
                  spi_go    <= 1'b0;
                  after_gap <= S_CHECK;
                  state     <= S_GAP;
                end
              end
            endcase
          end

        S_PUT:
          if (!ld_valid) begin
            ld_valid    <= 1'b1;
            ld_table    <= 1'b1;
            ld_addr     <= entry_index;
            ld_data     <= entry;
            entry_index <= entry_index + 1'b1;
            state       <= S_READ;
          end

        // the page word for the next byte is read one cycle after count moves
        S_WRITE:
          if (settle) begin
            settle <= 1'b0;
          end else if (!waiting) begin
            spi_tx  <= out_byte;
            spi_go  <= 1'b1;
            waiting <= 1'b1;
          end else if (spi_done) begin
            waiting <= 1'b0;
            settle  <= 1'b1;
            count   <= count + 1'b1;
            if (count == 14'd255) begin
              after_gap <= S_POLL_CMD;
              state     <= S_GAP;
            end
          end

        S_GAP: begin
          flash_cs_n <= 1'b1;
          gap        <= gap + 1'b1;
          if (gap == 3'd7)
            state <= after_gap;
        end

        S_POLL_CMD:
          if (!waiting) begin
            flash_cs_n <= 1'b0;
            spi_tx     <= SPI_RDSR;
            spi_go     <= 1'b1;
            waiting    <= 1'b1;
            poll_count <= '0;
          end else if (spi_done) begin
            waiting <= 1'b0;
            state   <= S_POLL;
          end

        S_POLL:
          if (!waiting) begin
            spi_tx  <= 8'h00;
            spi_go  <= 1'b1;
            waiting <= 1'b1;
          end else if (spi_done) begin
            waiting     <= 1'b0;
            status_byte <= spi_rx;
            poll_count  <= poll_count + 1'b1;
            if (!spi_rx[0] || &poll_count) begin
              poll_timeout <= spi_rx[0];
              after_gap    <= S_IDLE;
              state        <= S_GAP;
            end
          end

        // the last entry may still be on its way to fit_clk
        S_CHECK:
          if (!ld_valid) begin
            if (~crc == crc_stored) begin
              state <= S_VALIDATE;
            end else if (!second_copy) begin
              copy_a_bad  <= 1'b1;
              second_copy <= 1'b1;
              addr        <= COPY_B;
              state       <= S_CMD;
            end else begin
              copy_b_bad <= 1'b1;
              state      <= S_IDLE;
            end
          end

        S_VALIDATE:
          if (!ld_valid) begin
            ld_valid <= 1'b1;
            ld_table <= 1'b0;
            ld_data  <= 36'd1;
          end else if (ld_ready) begin
            ld_valid <= 1'b0;
            state    <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
