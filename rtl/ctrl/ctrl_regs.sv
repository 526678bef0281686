// Register file and host bus decode in ctrl_clk
module ctrl_regs #(
  parameter logic [31:0] VERSION          = 32'h0001_0000,
  parameter logic [15:0] CHI2_CUT_INIT    = 16'd0,
  parameter logic [15:0] PIVOT_FLOOR_INIT = 16'd0,
  parameter logic [4:0]  SHARE_FRAC_INIT  = 5'd0
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // status, already in ctrl_clk
  input  logic [3:0]  links_locked,
  input  logic        tables_valid,
  input  logic        load_busy,
  input  logic        copy_a_bad,
  input  logic        copy_b_bad,

  // resets
  output logic [5:0]  reset_hold,
  output logic [6:0]  reset_pulse,
  input  logic [6:0]  reset_busy,
  input  logic        fit_held,         // fit_clk reset requested

  // commands toward fit_clk
  output logic        fit_valid,
  input  logic        fit_ready,
  output logic [1:0]  fit_kind,
  output logic [10:0] fit_addr,
  output logic [52:0] fit_data,

  // flash
  output logic        flash_cmd_valid,
  output logic [2:0]  flash_cmd_op,
  output logic [23:8] flash_addr,
  input  logic        flash_busy,
  input  logic        flash_refused,
  input  logic        flash_dropped,
  input  logic        flash_timeout,
  input  logic [7:0]  flash_status,
  output logic        buf_we,
  output logic [5:0]  buf_addr,
  output logic [31:0] buf_wdata,
  input  logic [31:0] buf_rdata,

  // counters and clock monitors
  output logic        count_start,
  output logic [5:0]  count_index,
  input  logic        count_ready,
  input  logic        count_done,
  input  logic [31:0] count_value,
  input  logic [19:0] khz [8]
);

  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_VERSION        = 16'h0001;
  localparam logic [15:0] A_STATUS         = 16'h0002;
  localparam logic [15:0] A_SCRATCH        = 16'h0003;
  localparam logic [15:0] A_RESET_HOLD     = 16'h0010;
  localparam logic [15:0] A_RESET_PULSE    = 16'h0011;
  localparam logic [15:0] A_SPY_PRESCALE   = 16'h0012;
  localparam logic [15:0] A_COUNTER_CLEAR  = 16'h0013;
  localparam logic [15:0] A_CHI2_CUT       = 16'h0020;
  localparam logic [15:0] A_PIVOT_FLOOR    = 16'h0021;
  localparam logic [15:0] A_SHARE_FRAC     = 16'h0022;
  localparam logic [15:0] A_TABLE_ADDR     = 16'h0030;
  localparam logic [15:0] A_TABLE_DATA_HI  = 16'h0031;
  localparam logic [15:0] A_TABLE_DATA_LO  = 16'h0032;
  localparam logic [15:0] A_TABLE_DROPS    = 16'h0033;
  localparam logic [15:0] A_FLASH_ADDR     = 16'h0040;
  localparam logic [15:0] A_FLASH_CMD      = 16'h0041;
  localparam logic [15:0] A_FLASH_STATUS   = 16'h0042;
  localparam logic [15:0] A_FLASH_REFUSALS = 16'h0043;
  localparam logic [15:0] A_FLASH_BUF_PTR  = 16'h0044;
  localparam logic [15:0] A_FLASH_BUF      = 16'h0045;
  localparam logic [15:0] A_COUNTER        = 16'h0100;   // 32 counters
  localparam logic [15:0] A_RESET_DISCARDS = 16'h0124;   // after the four frames-lost totals
  localparam logic [15:0] A_COUNTER_HIGH   = 16'h0130;   // counters 32 to 47
  localparam logic [15:0] A_CLOCK_KHZ      = 16'h0140;   // 8 clocks

  localparam logic [31:0] ID = 32'h5446_4954;

  localparam logic [1:0] KIND_TABLE    = 2'd0;
  localparam logic [1:0] KIND_SETTINGS = 2'd1;
  localparam logic [1:0] KIND_CLEAR    = 2'd3;

  // registers
  logic [31:0] scratch;
  logic [15:0] spy_prescale;
  logic [15:0] chi2_cut;
  logic [15:0] pivot_floor;
  logic [4:0]  share_frac;
  logic [10:0] table_addr;
  logic [3:0]  table_hi;
  logic [31:0] table_lo;
  logic [2:0]  flash_last_op;
  logic [5:0]  buf_ptr;
  logic        sticky_refused;
  logic        sticky_dropped;
  logic        sticky_timeout;
  logic [31:0] refusals;
  logic        settings_dirty;
  logic        clear_pending;
  logic [15:0] table_drops;
  logic [18:0] table_wait;

  // bus
  typedef enum logic [2:0] {B_IDLE, B_DECODE, B_TABLE, B_COUNT, B_BUF_READ, B_BUF_WAIT} bus_t;

  bus_t        bus;
  logic        we;
  logic [15:0] addr;
  logic [31:0] wdata;
  logic        table_write;
  logic [31:0] read_mux;
  logic        clock_page;
  logic [2:0]  clock_index;

  assign clock_page  = addr[15:3] == A_CLOCK_KHZ[15:3];
  assign clock_index = addr[2:0];

  always_comb begin
    read_mux = '0;
    case (addr)
      A_ID:             read_mux = ID;
      A_VERSION:        read_mux = VERSION;
      A_STATUS:         read_mux = {24'd0, copy_b_bad, copy_a_bad, load_busy, tables_valid, links_locked};
      A_SCRATCH:        read_mux = scratch;
      A_RESET_HOLD:     read_mux = {26'd0, reset_hold};
      A_RESET_PULSE:    read_mux = {25'd0, reset_busy};
      A_SPY_PRESCALE:   read_mux = {16'd0, spy_prescale};
      A_CHI2_CUT:       read_mux = {16'd0, chi2_cut};
      A_PIVOT_FLOOR:    read_mux = {16'd0, pivot_floor};
      A_SHARE_FRAC:     read_mux = {27'd0, share_frac};
      A_TABLE_ADDR:     read_mux = {21'd0, table_addr};
      A_TABLE_DATA_HI:  read_mux = {28'd0, table_hi};
      A_TABLE_DATA_LO:  read_mux = table_lo;
      A_TABLE_DROPS:    read_mux = {16'd0, table_drops};
      A_FLASH_ADDR:     read_mux = {8'd0, flash_addr, 8'd0};
      A_FLASH_CMD:      read_mux = {29'd0, flash_last_op};
      A_FLASH_STATUS:   read_mux = {16'd0, flash_status, 3'd0, load_busy, sticky_timeout,
                                    sticky_dropped, sticky_refused, flash_busy};
      A_FLASH_REFUSALS: read_mux = refusals;
      A_FLASH_BUF_PTR:  read_mux = {26'd0, buf_ptr};
      default:
        if (clock_page)
          read_mux = {12'd0, khz[clock_index]};
    endcase
  end

  assign table_write  = bus == B_TABLE && !fit_held;
  assign flash_cmd_op = wdata[2:0];
  assign count_index = addr[5:0];
  assign buf_addr    = buf_ptr;
  assign buf_wdata   = wdata;

  always_ff @(posedge ctrl_clk) begin
    reg_ack         <= 1'b0;
    reset_pulse     <= '0;
    flash_cmd_valid <= 1'b0;
    count_start     <= 1'b0;
    buf_we          <= 1'b0;

    if (ctrl_rst) begin
      bus            <= B_IDLE;
      scratch        <= '0;
      reset_hold     <= '0;
      spy_prescale   <= '0;
      chi2_cut       <= CHI2_CUT_INIT;
      pivot_floor    <= PIVOT_FLOOR_INIT;
      share_frac     <= SHARE_FRAC_INIT;
      table_addr     <= '0;
      table_hi       <= '0;
      table_lo       <= '0;
      flash_addr     <= '0;
      flash_last_op  <= '0;
      buf_ptr        <= '0;
      sticky_refused <= 1'b0;
      sticky_dropped <= 1'b0;
      sticky_timeout <= 1'b0;
      refusals       <= '0;
      table_drops    <= '0;
      settings_dirty <= 1'b1;
      clear_pending  <= 1'b1;
    end else begin
      // a write in the same cycle sets these again below
      if (fit_valid && fit_ready && fit_kind == KIND_SETTINGS)
        settings_dirty <= 1'b0;
      if (fit_valid && fit_ready && fit_kind == KIND_CLEAR)
        clear_pending <= 1'b0;

      // The buffer takes its address from the pointer, so a write moves the pointer only
      // after the cycle in which buf_we stores the word.
      if (buf_we)
        buf_ptr <= buf_ptr + 1'b1;

      case (bus)
        B_IDLE:
          if (reg_req) begin
            we    <= reg_we;
            addr  <= reg_addr;
            wdata <= reg_wdata;
            bus   <= B_DECODE;
          end

        B_DECODE: begin
          bus <= B_IDLE;
          if (we) begin
            reg_ack <= 1'b1;
            case (addr)
              A_SCRATCH:       scratch <= wdata;
              A_RESET_HOLD:    reset_hold <= wdata[5:0];
              A_RESET_PULSE:   reset_pulse <= wdata[6:0];
              A_SPY_PRESCALE:  spy_prescale <= wdata[15:0];
              A_COUNTER_CLEAR:
                if (wdata[0]) begin
                  clear_pending <= 1'b1;
                  table_drops   <= '0;
                end
              A_CHI2_CUT:      chi2_cut <= wdata[15:0];
              A_PIVOT_FLOOR:   pivot_floor <= wdata[15:0];
              A_SHARE_FRAC:    share_frac <= wdata[4:0];
              A_TABLE_ADDR:    table_addr <= wdata[10:0];
              A_TABLE_DATA_HI: table_hi <= wdata[3:0];
              A_TABLE_DATA_LO: begin
                table_lo   <= wdata;
                table_wait <= '0;
                reg_ack    <= 1'b0;
                bus        <= B_TABLE;
              end
              A_FLASH_ADDR:    flash_addr <= wdata[23:8];
              A_FLASH_CMD: begin
                flash_cmd_valid <= 1'b1;
                if (!flash_busy)
                  flash_last_op <= wdata[2:0];
              end
              A_FLASH_STATUS: begin
                if (wdata[1]) sticky_refused <= 1'b0;
                if (wdata[2]) sticky_dropped <= 1'b0;
                if (wdata[3]) sticky_timeout <= 1'b0;
              end
              A_FLASH_BUF_PTR: buf_ptr <= wdata[5:0];
              A_FLASH_BUF:
                if (flash_busy) begin
                  sticky_dropped <= 1'b1;
                end else begin
                  buf_we <= 1'b1;
                end
              default: ;
            endcase
            if (addr == A_SPY_PRESCALE || addr == A_CHI2_CUT || addr == A_PIVOT_FLOOR ||
                addr == A_SHARE_FRAC)
              settings_dirty <= 1'b1;
          end else if ((addr >= A_COUNTER && addr <= A_RESET_DISCARDS)
                       || addr[15:4] == A_COUNTER_HIGH[15:4]) begin
            bus <= B_COUNT;
          end else if (addr == A_FLASH_BUF && !flash_busy) begin
            bus <= B_BUF_READ;
          end else begin
            reg_ack   <= 1'b1;
            reg_rdata <= read_mux;
          end
        end

        // A table write is acknowledged once the fit side has taken it. It is dropped and
        // counted while the fit_clk reset is requested, or after 2^19 cycles (10.5 ms, longer
        // than a whole table load), so the bus never waits on a domain held in reset.
        B_TABLE: begin
          table_wait <= table_wait + 1'b1;
          if (fit_ready && !settings_dirty && !fit_held) begin
            reg_ack    <= 1'b1;
            table_addr <= table_addr + 1'b1;
            bus        <= B_IDLE;
          end else if (fit_held || &table_wait) begin
            reg_ack     <= 1'b1;
            table_drops <= table_drops + 1'b1;
            bus         <= B_IDLE;
          end
        end

        B_COUNT:
          if (count_ready && !count_start) begin
            count_start <= 1'b1;
          end else if (count_done) begin
            reg_ack   <= 1'b1;
            reg_rdata <= count_value;
            bus       <= B_IDLE;
          end

        B_BUF_READ:
          bus <= B_BUF_WAIT;

        B_BUF_WAIT: begin
          reg_ack   <= 1'b1;
          reg_rdata <= buf_rdata;
          buf_ptr   <= buf_ptr + 1'b1;
          bus       <= B_IDLE;
        end

        default: bus <= B_IDLE;
      endcase

      if (flash_refused) begin
        sticky_refused <= 1'b1;
        refusals       <= refusals + 1'b1;
      end
      if (flash_dropped)
        sticky_dropped <= 1'b1;
      if (flash_timeout)
        sticky_timeout <= 1'b1;
    end
  end

  // commands toward fit_clk, the settings first
  always_comb begin
    fit_valid = 1'b0;
    fit_kind  = KIND_CLEAR;
    fit_addr  = table_addr;
    fit_data  = {spy_prescale, share_frac, pivot_floor, chi2_cut};
    if (settings_dirty) begin
      fit_valid = 1'b1;
      fit_kind  = KIND_SETTINGS;
    end else if (table_write) begin
      fit_valid = 1'b1;
      fit_kind  = KIND_TABLE;
      fit_data  = {17'd0, table_hi, table_lo};
    end else if (clear_pending) begin
      fit_valid = 1'b1;
    end
  end

endmodule
