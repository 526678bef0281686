// Unit testbench of ctrl_top, driven at its ports with an SPI flash model
`timescale 1ns/1fs
module tb_ctrl;
  import tb_pkg::*;

  string fault = "";
  string test_case = "main";

  localparam logic [31:0] VERSION = 32'h0001_0000;
  localparam int COPY_A = 32'h80_0000;
  localparam int COPY_B = 32'h81_0000;

  // Clocks
  localparam real CTRL_PERIOD = 20.0;
  localparam real FIT_PERIOD = 1.0e3 / 90.0;

  logic ctrl_clk = 1'b0;
  logic fit_clk_free = 1'b0;
  bit   fit_running = 1;
  logic fit_clk;

  always #(CTRL_PERIOD / 2.0) ctrl_clk = ~ctrl_clk;
  always #(FIT_PERIOD / 2.0) fit_clk_free = ~fit_clk_free;
  assign fit_clk = fit_running & fit_clk_free;

  longint ctrl_cycle = 0;
  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

  // Monitored clocks in MHz, bit 0 being fit_clk as in the image. Each can be stopped.
  real  mon_mhz [8] = '{90.0, 150.0, 149.5, 150.5, 0.0, 150.25, 125.0, 124.9};
  bit   mon_on = 1;
  logic [7:0] mon_clk;
  logic [7:1] mon_free = '0;

  assign mon_clk[0] = mon_on & fit_clk;
  for (genvar c = 1; c < 8; c++) begin : g_mon
    always begin
      if (mon_on && mon_mhz[c] > 0.0) begin
        #(1.0e3 / mon_mhz[c] / 2.0);
        mon_free[c] = ~mon_free[c];
      end else begin
        #100;
      end
    end
    assign mon_clk[c] = mon_free[c];
  end

  // Device under test
  logic        pll_locked = 1'b0;
  logic        flash_cs_n, flash_mosi, flash_miso;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        fit_rst_req, eth_rst_req, tx_rst_req, ctrl_rst;
  logic [3:0]  rx_rst_req;
  logic        fit_rst;
  logic        tbl_wr_en;
  logic [10:0] tbl_wr_addr;
  logic [35:0] tbl_wr_data;
  logic        tables_valid;
  logic [15:0] chi2_cut, pivot_floor, spy_prescale;
  logic [4:0]  share_frac;
  logic [47:0] stat_pulse = '0;
  logic [15:0] frames_lost_inc [4] = '{default: '0};
  logic [3:0]  frames_lost_valid = '0;
  logic [11:0] reset_discards = '0;
  logic [3:0]  link_locked = 4'b1010;

  ctrl_top #(.VERSION(VERSION)) dut (
    .ctrl_clk, .pll_locked, .flash_cs_n, .flash_mosi, .flash_miso,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .fit_rst_req, .eth_rst_req, .rx_rst_req, .tx_rst_req, .ctrl_rst,
    .fit_clk, .fit_rst, .tbl_wr_en, .tbl_wr_addr, .tbl_wr_data, .tables_valid,
    .chi2_cut, .pivot_floor, .share_frac, .spy_prescale,
    .stat_pulse, .frames_lost_inc, .frames_lost_valid, .reset_discards, .link_locked,
    .mon_clk
  );

  // fit_clk reset as the top level forms it; force_fit_rst stands for a fit side that
  // is held without a request from this block
  bit force_fit_rst = 0;

  top_reset_sync u_fit_rst (.clk(fit_clk), .request(fit_rst_req | force_fit_rst | !pll_locked), .rst(fit_rst));

  // Flash. The model reports no write in progress, so the bench adds the WIP bit and
  // any other status bits on MISO while the model answers a read status command.
  wire  flash_sck = dut.u_usrmclk.mclk;
  wire  model_miso;
  bit   wip_stuck = 0;
  real  wip_until = 0.0;
  real  wip_program_ns = 40_000.0;
  real  wip_erase_ns = 150_000.0;
  logic [6:0] status_upper = '0;
  logic [7:0] status_now;
  longint status_bytes = 0;

  tb_spi_flash flash (.sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(model_miso));

  assign status_now = {status_upper, wip_stuck || $realtime < wip_until};
  assign flash_miso = (flash.command == 8'h05 && flash.driving) ? status_now[7 - flash.out_bit] : model_miso;

  int         spi_bits = 0;
  logic [7:0] spi_command = '0;

  always @(negedge flash_cs_n) spi_bits = 0;

  always @(posedge flash_sck)
    if (!flash_cs_n) begin
      if (spi_bits < 8) spi_command = {spi_command[6:0], flash_mosi};
      spi_bits++;
    end

  always @(posedge flash_cs_n)
    if (spi_command == 8'h05) status_bytes += (spi_bits - 8) / 8;

  int programs_seen = 0, erases_seen = 0;
  always @(posedge flash_cs_n) begin
    #1;
    if (flash.programs != programs_seen) wip_until = $realtime + wip_program_ns;
    if (flash.erases != erases_seen) wip_until = $realtime + wip_erase_ns;
    programs_seen = flash.programs;
    erases_seen = flash.erases;
  end

  // SPI pin timing: chip select around SCK, SCK phases, MOSI steady while SCK is high
  real t_cs_fall = 0.0, t_cs_rise = -1.0e9, t_sck_rise = 0.0, t_sck_fall = 0.0;
  bit  first_sck = 0;
  int  spi_errors = 0;
  int  cs_falls = 0;

  task automatic spi_error(string what);
    spi_errors++;
    if (spi_errors <= 5) $display("[%0t] SPI timing: %s", $realtime, what);
  endtask

  always @(negedge flash_cs_n) begin
    cs_falls++;
    if ($realtime - t_cs_rise < 160.0 - 0.01) spi_error($sformatf("CS high %0.1f ns", $realtime - t_cs_rise));
    t_cs_fall = $realtime;
    first_sck = 1;
  end

  always @(posedge flash_cs_n) begin
    if (t_sck_fall > 0.0 && $realtime - t_sck_fall < 40.0 - 0.01) spi_error($sformatf("CS rose %0.1f ns after SCK", $realtime - t_sck_fall));
    t_cs_rise = $realtime;
  end

  always @(posedge flash_sck) begin
    logic mosi_at_rise;
    if (flash_cs_n) spi_error("SCK with CS high");
    if (first_sck && $realtime - t_cs_fall < 40.0 - 0.01)
      spi_error($sformatf("first SCK %0.1f ns after CS", $realtime - t_cs_fall));
    if (!first_sck && $realtime - t_sck_fall < 20.0 - 0.01) spi_error("SCK low phase short");
    first_sck = 0;
    t_sck_rise = $realtime;
    mosi_at_rise = flash_mosi;
    #19;
    if (flash_mosi !== mosi_at_rise) spi_error("MOSI changed while SCK high");
  end

  always @(negedge flash_sck) begin
    if ($realtime - t_sck_rise < 20.0 - 0.01) spi_error("SCK high phase short");
    t_sck_fall = $realtime;
  end

  // Table copies in the flash: 2,048 five-byte entries, then the CRC-32 low byte first
  logic [35:0] copy_entry [2][2048];

  task automatic write_copy(input int which, input int unsigned base, input bit corrupt);
    logic [31:0] crc = 32'hffffffff;
    logic [39:0] bytes;
    for (int r = 0; r < 2048; r++) begin
      bytes = {4'h0, copy_entry[which][r]};
      for (int b = 0; b < 5; b++) begin
        flash.mem[base + 5 * r + b] = bytes[8 * (4 - b) +: 8];
        crc = crc32_byte(crc, bytes[8 * (4 - b) +: 8]);
      end
    end
    crc = ~crc;
    if (corrupt) crc ^= 32'h0000_0100;
    for (int b = 0; b < 4; b++) flash.mem[base + 10240 + b] = crc[8 * b +: 8];
  endtask

  // Fit side: every table write and settings change, with the reset state in which it
  // was made
  logic [35:0] tables [2048];
  int          table_writes = 0;
  int          writes_in_reset = 0;
  int          settings_in_reset = 0;
  real         last_table_write = 0.0;
  real         valid_rise = 0.0;
  real         valid_fall = 0.0;
  bit          fit_rst_seen = 1;
  logic        valid_before = 1'b0;
  bit          valid_low_at_first_write = 1;
  bit          watch_first_write = 0;
  int          writes_at_valid_rise = 0;
  logic [52:0] settings_before;
  bit          settings_watched = 0;
  logic [52:0] settings_now;
  int          settings_changes = 0;

  // Register states of the four settings, in write order, which the fit side must show
  // whole and in the same order
  logic [52:0] settings_history [$];
  int          settings_match = 0;
  int          settings_torn = 0;

  assign settings_now = {spy_prescale, share_frac, pivot_floor, chi2_cut};

  initial for (int i = 0; i < 2048; i++) tables[i] = 'x;

  always @(negedge fit_clk_free) begin
    if (fit_running) begin
      if (tbl_wr_en) begin
        if (fit_rst_seen) writes_in_reset++;
        if (watch_first_write) begin
          valid_low_at_first_write = !tables_valid;
          watch_first_write = 0;
        end
        tables[tbl_wr_addr] = tbl_wr_data;
        table_writes++;
        last_table_write = $realtime;
      end
      if (tables_valid && !valid_before) begin
        valid_rise = $realtime;
        writes_at_valid_rise = table_writes;
      end
      if (!tables_valid && valid_before) valid_fall = $realtime;
      valid_before = tables_valid;
      if (settings_now !== settings_before && settings_watched) begin
        int found;
        found = -1;
        if (fit_rst_seen) begin
          settings_in_reset++;
          $display("[%0t] settings changed to %h under a fit_clk reset", $realtime, settings_now);
        end
        for (int i = settings_match; i < settings_history.size(); i++)
          if (settings_history[i] === settings_now) begin
            found = i;
            break;
          end
        if (found < 0) begin
          settings_torn++;
          $display("[%0t] settings %h match no register state", $realtime, settings_now);
        end else begin
          settings_match = found;
        end
        settings_changes++;
      end
      settings_before = settings_now;
      settings_watched = 1;
      fit_rst_seen = fit_rst;
    end
  end

  // Counter pulses in fit_clk, counted as they are driven. Bits 45 to 47 stay
  // low, as the top level drives them.
  localparam int N_COUNTERS = 48;
  longint unsigned pulses [N_COUNTERS];
  longint unsigned lost [4];
  initial foreach (pulses[i]) pulses[i] = 0;
  initial foreach (lost[i]) lost[i] = 0;

  task automatic pulse_bits(input logic [N_COUNTERS-1:0] bits);
    @(posedge fit_clk);
    #1;
    stat_pulse = bits;
    for (int i = 0; i < N_COUNTERS; i++) if (bits[i]) pulses[i]++;
    @(posedge fit_clk);
    #1;
    stat_pulse = '0;
  endtask

  task automatic lost_frames(input int link, input int count);
    @(posedge fit_clk);
    #1;
    frames_lost_inc[link] = 16'(count);
    frames_lost_valid[link] = 1'b1;
    lost[link] += count;
    @(posedge fit_clk);
    #1;
    frames_lost_valid = '0;
    frames_lost_inc[link] = '0;
  endtask

  // Register bus master: one access at a time, the request one cycle long and the other
  // fields held until the acknowledge
  bit     bus_open = 0;
  int     stray_acks = 0;
  int     bus_errors = 0;
  longint last_latency = 0;

  always @(negedge ctrl_clk)
    if (reg_ack && !bus_open) begin
      stray_acks++;
      if (stray_acks <= 3) $display("[%0t] reg_ack without a request", $realtime);
    end

  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, input longint limit = 4000);
    longint start;
    @(posedge ctrl_clk);
    #1;
    bus_open = 1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    start = ctrl_cycle;
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b0;
    rdata = 'x;
    forever begin
      @(negedge ctrl_clk);
      if (reg_ack) begin
        rdata = reg_rdata;
        break;
      end
      if (ctrl_cycle - start > limit) begin
        bus_errors++;
        $display("[%0t] no acknowledge for %s of %h in %0d cycles", $realtime, we ? "write" : "read", addr, limit);
        break;
      end
    end
    last_latency = ctrl_cycle - start;
    if (reg_ack && last_latency < 2) begin
      bus_errors++;
      $display("[%0t] acknowledge after %0d cycles", $realtime, last_latency);
    end
    @(negedge ctrl_clk);
    if (reg_ack) begin
      bus_errors++;
      $display("[%0t] acknowledge longer than one cycle", $realtime);
    end
    bus_open = 0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input longint limit = 4000);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored, limit);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input longint limit = 4000);
    access(1'b0, addr, 'x, data, limit);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    check(got === value, $sformatf("%s: %h reads %h, expected %h", what, addr, got, value));
  endtask

  // Register state of the settings, recorded after each write
  logic [15:0] reg_chi2 = 16'd144, reg_pivot = 16'd2048, reg_spy = '0;
  logic [4:0]  reg_share = 5'd8;

  task automatic note_settings();
    settings_history.push_back({reg_spy, reg_share, reg_pivot, reg_chi2});
  endtask

  task automatic write_setting(input logic [15:0] addr, input logic [31:0] data);
    reg_write(addr, data);
    case (addr)
      16'h0012: reg_spy = data[15:0];
      16'h0020: reg_chi2 = data[15:0];
      16'h0021: reg_pivot = data[15:0];
      16'h0022: reg_share = data[4:0];
      default: ;
    endcase
    note_settings();
  endtask

  task automatic wait_ctrl(input longint cycles);
    repeat (cycles) @(posedge ctrl_clk);
  endtask

  task automatic wait_flash_idle(input real limit_ns, output real took);
    logic [31:0] status;
    real start = $realtime;
    do begin
      wait_ctrl(50);
      reg_read(16'h0042, status);
    end while (status[0] && $realtime - start < limit_ns);
    took = $realtime - start;
  endtask

  task automatic wait_valid(input bit level, input real limit_ns, output bit seen);
    real start = $realtime;
    while (tables_valid !== level && $realtime - start < limit_ns) #1000;
    seen = tables_valid === level;
  endtask

  task automatic compare_tables(input int which, input string what, input int host_entry = -1,
                                input logic [35:0] host_value = '0);
    int wrong = 0;
    int first_wrong = -1;
    logic [35:0] expected;
    for (int i = 0; i < 2048; i++) begin
      expected = (i == host_entry) ? host_value : copy_entry[which][i];
      if (fault == "expect" && i == 1000) expected ^= 36'h1;
      if (tables[i] !== expected) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of 2048 entries wrong (first %0d)", what, wrong, first_wrong));
  endtask

  // Request levels, in the order of RESET_HOLD and RESET_PULSE bits
  logic [6:0] requests;
  assign requests = {eth_rst_req, tx_rst_req, rx_rst_req, fit_rst_req};

  function automatic logic [15:0] counter_addr(input int i);
    return i < 32 ? 16'h0100 + 16'(i) : 16'h0130 + 16'(i - 32);
  endfunction

  // Counters against the pulses driven, read after the pulses have settled
  task automatic check_counters(input string what);
    logic [31:0] value;
    int wrong = 0;
    wait_ctrl(20);
    for (int i = 0; i < N_COUNTERS; i++) begin
      reg_read(counter_addr(i), value);
      if (value !== 32'(pulses[i])) begin
        wrong++;
        if (wrong <= 3) $display("[%0t] counter %0d at %h reads %0d, %0d pulses", $realtime, i, counter_addr(i), value,
                                 pulses[i]);
      end
    end
    check(wrong == 0, $sformatf("%s: %0d of 48 counters differ from the pulses", what, wrong));
    wrong = 0;
    for (int n = 0; n < 4; n++) begin
      reg_read(16'h0120 + 16'(n), value);
      if (value !== 32'(lost[n])) begin
        wrong++;
        $display("[%0t] FRAMES_LOST %0d reads %0d, expected %0d", $realtime, n, value, lost[n]);
      end
    end
    check(wrong == 0, $sformatf("%s: FRAMES_LOST totals", what));
  endtask

  // Reset of the block by a PLL unlock, with a request in the first cycle after
  task automatic ctrl_reset_cycle(input string what, input real unlocked_ns);
    logic [31:0] value;
    longint ctrl_fall, others_fall;
    bit acked_in_reset = 0;

    pll_locked = 1'b0;
    wait_ctrl(8);
    check(ctrl_rst === 1'b1 && requests === 7'h7F, $sformatf("%s: ctrl_rst and every request asserted on unlock", what));

    // no transfer is taken while the block is in reset
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    @(posedge ctrl_clk);
    #1;
    reg_req = 1'b0;
    repeat (40) begin
      @(negedge ctrl_clk);
      if (reg_ack) acked_in_reset = 1;
    end
    check(!acked_in_reset, $sformatf("%s: a request during ctrl_rst is not acknowledged", what));

    #(unlocked_ns);
    @(posedge ctrl_clk);
    #1;
    pll_locked = 1'b1;
    begin
      longint locked_at = ctrl_cycle;
      while (ctrl_rst === 1'b1 && ctrl_cycle - locked_at < 100) @(negedge ctrl_clk);
      ctrl_fall = ctrl_cycle - locked_at;
    end

    // an access in the first cycle after ctrl_rst ends
    fork
      reg_read(16'h0000, value);
      begin
        longint start = ctrl_cycle;
        while (fit_rst_req === 1'b1 && ctrl_cycle - start < 200) @(negedge ctrl_clk);
        others_fall = ctrl_cycle - start;
      end
    join
    check(ctrl_fall >= 16 && ctrl_fall <= 20,
          $sformatf("%s: ctrl_rst released %0d cycles after lock (16 and the synchronizer)", what, ctrl_fall));
    check(value === 32'h5446_4954, $sformatf("%s: ID read in the first cycle after ctrl_rst (%h)", what, value));
    check(others_fall >= 63 && others_fall <= 67 && requests === 7'h00,
          $sformatf("%s: other requests released %0d cycles after ctrl_rst, %b", what, others_fall, requests));
  endtask

  // Main sequence
  task automatic run_main();
    logic [31:0] value, prior;
    bit seen;
    real took, boot_start, stopped_at;
    int writes_before, drops;
    logic [35:0] host_entry;
    logic [31:0] page_words [64];

    // copies A and B differ everywhere
    for (int r = 0; r < 2048; r++) begin
      copy_entry[0][r] = {$urandom(), $urandom()} & 36'hF_FFFF_FFFF;
      copy_entry[1][r] = copy_entry[0][r] ^ 36'h5_A5A5_0001;
    end
    write_copy(0, COPY_A, 0);
    write_copy(1, COPY_B, 0);
    flash.protect_end = 32'h40_0000;
    for (int i = 0; i < 4096; i++) flash.mem[32'h82_0000 + i] = 8'($urandom());
    note_settings();

    // power-up: everything held, counters counting
    #500;
    check(ctrl_rst === 1'b1 && requests === 7'h7F, "power-up: ctrl_rst and every request asserted");
    repeat (20) pulse_bits(48'h1000_0000_0020);
    lost_frames(2, 9);
    #500;

    // boot
    boot_start = $realtime;
    begin
      logic [31:0] ignored;
      longint ctrl_fall, others_fall;
      @(posedge ctrl_clk);
      #1;
      pll_locked = 1'b1;
      begin
        longint locked_at = ctrl_cycle;
        while (ctrl_rst === 1'b1 && ctrl_cycle - locked_at < 100) @(negedge ctrl_clk);
        ctrl_fall = ctrl_cycle - locked_at;
      end
      fork
        reg_read(16'h0000, value);
        begin
          longint start = ctrl_cycle;
          while (fit_rst_req === 1'b1 && ctrl_cycle - start < 200) @(negedge ctrl_clk);
          others_fall = ctrl_cycle - start;
        end
      join
      check(ctrl_fall >= 16 && ctrl_fall <= 20, $sformatf("boot: ctrl_rst released %0d cycles after lock", ctrl_fall));
      check(value === 32'h5446_4954, $sformatf("boot: ID read in the first cycle after ctrl_rst (%h)", value));
      check(others_fall >= 63 && others_fall <= 67 && requests === 7'h00,
            $sformatf("boot: other requests released %0d cycles after ctrl_rst, %b", others_fall, requests));
    end

    // reset values while the boot load runs
    wait_ctrl(200);
    expect_reg(16'h0001, VERSION, "reset value VERSION");
    expect_reg(16'h0002, 32'h0000_002A, "STATUS during the boot load");
    expect_reg(16'h0003, 32'h0, "reset value SCRATCH");
    expect_reg(16'h0010, 32'h0, "reset value RESET_HOLD");
    expect_reg(16'h0011, 32'h0, "reset value RESET_PULSE");
    expect_reg(16'h0012, 32'h0, "reset value SPY_PRESCALE");
    expect_reg(16'h0013, 32'h0, "COUNTER_CLEAR reads zero");
    expect_reg(16'h0020, 32'd144, "reset value CHI2_CUT");
    expect_reg(16'h0021, 32'd2048, "reset value PIVOT_FLOOR");
    expect_reg(16'h0022, 32'd8, "reset value SHARE_FRAC");
    expect_reg(16'h0030, 32'h0, "reset value TABLE_ADDR");
    expect_reg(16'h0031, 32'h0, "reset value TABLE_DATA_HI");
    expect_reg(16'h0032, 32'h0, "reset value TABLE_DATA_LO");
    expect_reg(16'h0033, 32'h0, "reset value TABLE_DROPS");
    expect_reg(16'h0040, 32'h0, "reset value FLASH_ADDR");
    expect_reg(16'h0041, 32'h0, "reset value FLASH_CMD");
    expect_reg(16'h0042, 32'h0000_0011, "FLASH_STATUS during the boot load (busy, load running)");
    expect_reg(16'h0043, 32'h0, "reset value FLASH_REFUSALS");
    expect_reg(16'h0044, 32'h0, "reset value FLASH_BUF_PTR");
    expect_reg(16'h0124, 32'h0, "reset value RESET_DISCARDS");
    for (int a = 16'h0125; a <= 16'h012F; a++) expect_reg(16'(a), 32'h0, "unmapped address below the second bank");
    for (int i = 32; i < N_COUNTERS; i++) expect_reg(counter_addr(i), 32'h0, "reset value of a second-bank counter");
    expect_reg(16'h0140, 32'h0, "CLOCK_KHZ 0 before the first gate");
    for (int a = 0; a < 6; a++) begin
      logic [15:0] unmapped [6] = '{16'h0004, 16'h000F, 16'h0046, 16'h0125, 16'h0148, 16'hD000};
      expect_reg(unmapped[a], 32'h0, "unmapped address");
    end
    check(chi2_cut === 16'd144 && pivot_floor === 16'd2048 && share_frac === 5'd8 && spy_prescale === 16'd0,
          "fit side: settings at their defaults");
    check(tables_valid === 1'b0, "fit side: tables not valid during the boot load");

    // boot load of copy A
    wait_valid(1'b1, 6.0e6, seen);
    check(seen, $sformatf("boot: tables valid %0.0f us after lock", ($realtime - boot_start) / 1.0e3));
    took = valid_rise - boot_start;
    check(took > 3.2e6 && took < 4.5e6, $sformatf("boot: one copy loaded in %0.0f us (about 3,700)", took / 1.0e3));
    compare_tables(0, "boot: tables hold copy A");
    check(writes_at_valid_rise == 2048 && last_table_write < valid_rise,
          $sformatf("boot: tables_valid set after all 2,048 entries (%0d written)", writes_at_valid_rise));
    expect_reg(16'h0002, 32'h0000_001A, "STATUS after the boot load");
    expect_reg(16'h0042, 32'h0, "FLASH_STATUS after the boot load");
    check(pulses[5] == 20 && pulses[44] == 20 && lost[2] == 9, "power-up pulses driven");
    pulses[5] = 0;
    pulses[44] = 0;
    lost[2] = 0;
    check_counters("boot: counters cleared");

    // plain registers
    reg_write(16'h0003, 32'hCAFE_F00D);
    expect_reg(16'h0003, 32'hCAFE_F00D, "SCRATCH");
    reg_write(16'h0003, 32'h3501_00A5);
    expect_reg(16'h0003, 32'h3501_00A5, "SCRATCH again");
    reg_write(16'h0000, 32'h1234_5678);
    expect_reg(16'h0000, 32'h5446_4954, "write to ID ignored");
    reg_write(16'h0002, 32'hFFFF_FFFF);
    expect_reg(16'h0002, 32'h0000_001A, "write to STATUS ignored");
    reg_write(16'h0004, 32'hFFFF_FFFF);
    expect_reg(16'h0004, 32'h0, "write to an unmapped address ignored");
    reg_write(16'h0030, 32'hFFFF_FFFF);
    expect_reg(16'h0030, 32'h0000_07FF, "TABLE_ADDR unused bits");
    reg_write(16'h0031, 32'hFFFF_FFFF);
    expect_reg(16'h0031, 32'h0000_000F, "TABLE_DATA_HI unused bits");
    reg_write(16'h0040, 32'hFFFF_FFFF);
    expect_reg(16'h0040, 32'h00FF_FF00, "FLASH_ADDR bits 7:0 and 31:24 read zero");
    reg_write(16'h0044, 32'hFFFF_FFFF);
    expect_reg(16'h0044, 32'h0000_003F, "FLASH_BUF_PTR unused bits");
    reg_write(16'h0124, 32'hFFFF_FFFF);
    expect_reg(16'h0124, 32'h0, "write to RESET_DISCARDS ignored");
    reg_write(16'h0135, 32'hFFFF_FFFF);
    expect_reg(16'h0135, 32'h0, "write to COUNTER 37 ignored");
    expect_reg(16'h0041, 32'h0, "FLASH_CMD still zero");

    // fit settings, each change whole and within a microsecond
    begin
      logic [31:0] values [4] = '{32'hFFFF_1234, 32'h0000_0800, 32'hFFFF_FFFF, 32'hFFFF_0A03};
      logic [15:0] addrs [4] = '{16'h0020, 16'h0021, 16'h0022, 16'h0012};
      logic [31:0] reads [4] = '{32'h0000_1234, 32'h0000_0800, 32'h0000_001F, 32'h0000_0A03};
      for (int i = 0; i < 4; i++) begin
        real written;
        write_setting(addrs[i], values[i]);
        written = $realtime;
        #1000;
        check(settings_now === settings_history[settings_history.size() - 1],
              $sformatf("settings reach fit_clk within 1 us of the write of %h (%h)", addrs[i], settings_now));
        expect_reg(addrs[i], reads[i], "setting read back");
      end
      write_setting(16'h0020, 32'd144);
      write_setting(16'h0021, 32'd2048);
      write_setting(16'h0022, 32'd8);
    end

    // host table writes, incrementing and wrapping
    writes_before = table_writes;
    reg_write(16'h0030, 32'h0000_07FE);
    reg_write(16'h0031, 32'h0000_0005);
    reg_write(16'h0032, 32'h1357_9BDF);
    reg_write(16'h0031, 32'h0000_000A);
    reg_write(16'h0032, 32'h0246_8ACE);
    reg_write(16'h0032, 32'hFEDC_BA98);
    #1000;
    check(table_writes - writes_before == 3, $sformatf("host table writes: %0d writes for 3", table_writes - writes_before));
    check(tables[2046] === 36'h5_1357_9BDF && tables[2047] === 36'hA_0246_8ACE && tables[0] === 36'hA_FEDC_BA98,
          "host table writes land at TABLE_ADDR with {HI, LO}, and TABLE_ADDR wraps");
    expect_reg(16'h0030, 32'h0000_0001, "TABLE_ADDR after three writes from 0x7FE");
    expect_reg(16'h0032, 32'hFEDC_BA98, "TABLE_DATA_LO reads back");
    copy_entry[0][2046] = 36'h5_1357_9BDF;
    copy_entry[0][2047] = 36'hA_0246_8ACE;
    copy_entry[0][0] = 36'hA_FEDC_BA98;

    // counters, the largest reset count using bit 11
    reset_discards = 12'd2059;
    for (int i = 0; i < 45; i++)
      repeat (i % 7 + 1) pulse_bits(48'(1) << i);
    repeat (3) pulse_bits(48'h1FFF_FFFF_FFFF);
    @(posedge fit_clk);
    #1;
    stat_pulse[9] = 1'b1;
    stat_pulse[40] = 1'b1;
    repeat (70) begin
      pulses[9]++;
      pulses[40]++;
      @(posedge fit_clk);
      #1;
    end
    stat_pulse[9] = 1'b0;
    stat_pulse[40] = 1'b0;
    lost_frames(0, 1);
    lost_frames(2, 5);
    lost_frames(2, 5);
    lost_frames(3, 65535);
    check_counters("counters and frames lost");
    expect_reg(16'h0124, 32'd2059, "RESET_DISCARDS reads reset_discards");

    // a counter read returns its total at one instant during the read
    begin
      longint unsigned low, high;
      fork
        begin
          stat_pulse[19] = 1'b1;
          repeat (400) begin
            @(posedge fit_clk);
            #1;
            pulses[19]++;
          end
          stat_pulse[19] = 1'b0;
        end
        begin
          wait_ctrl(30);
          low = pulses[19] - 2;
          reg_read(16'h0113, value);
          high = pulses[19];
        end
      join
      check(value >= low && value <= high,
            $sformatf("counter read during increments: %0d within %0d to %0d", value, low, high));
      fork
        begin
          stat_pulse[43] = 1'b1;
          repeat (400) begin
            @(posedge fit_clk);
            #1;
            pulses[43]++;
          end
          stat_pulse[43] = 1'b0;
        end
        begin
          wait_ctrl(30);
          low = pulses[43] - 2;
          reg_read(16'h013B, value);
          high = pulses[43];
        end
      join
      check(value >= low && value <= high,
            $sformatf("second-bank counter read during increments: %0d within %0d to %0d", value, low, high));
    end

    // clear, and a read right after it
    wait_ctrl(10);
    reg_write(16'h0013, 32'h0000_0001);
    for (int i = 0; i < N_COUNTERS; i++) pulses[i] = 0;
    for (int n = 0; n < 4; n++) lost[n] = 0;
    expect_reg(16'h0100, 32'h0, "counter read right after COUNTER_CLEAR");
    expect_reg(16'h013B, 32'h0, "second-bank counter read right after COUNTER_CLEAR");
    check_counters("after COUNTER_CLEAR");
    expect_reg(16'h0124, 32'd2059, "COUNTER_CLEAR leaves RESET_DISCARDS");
    reg_write(16'h0013, 32'h0000_0000);

    // hold requests
    reg_write(16'h0010, 32'hFFFF_FFFE);
    wait_ctrl(3);
    check(requests === 7'b011_1110, $sformatf("RESET_HOLD 0x3E holds links and tx, never eth (%b)", requests));
    expect_reg(16'h0010, 32'h0000_003E, "RESET_HOLD reads bits 5:0");
    reg_write(16'h0010, 32'h0000_0000);
    wait_ctrl(3);
    check(requests === 7'b000_0000, "RESET_HOLD cleared releases every request");

    // fit_clk held in reset: table writes dropped, settings wait, counters run
    reg_write(16'h0030, 32'h0000_0007);
    reg_write(16'h0010, 32'h0000_0001);
    wait_ctrl(2);
    check(fit_rst_req === 1'b1, "RESET_HOLD[0] requests the fit_clk reset");
    #200;
    writes_before = table_writes;
    reg_write(16'h0032, 32'h7777_7777);
    check(last_latency < 50, $sformatf("table write under a fit_clk reset acknowledged at once (%0d cycles)", last_latency));
    expect_reg(16'h0033, 32'd1, "TABLE_DROPS counts the dropped write");
    expect_reg(16'h0030, 32'd7, "TABLE_ADDR stays at the dropped entry");
    write_setting(16'h0020, 32'h0000_00AA);
    expect_reg(16'h0020, 32'h0000_00AA, "CHI2_CUT written during a fit_clk reset");
    repeat (5) pulse_bits(48'h0000_0000_0400);
    repeat (3) pulse_bits(48'h0020_0000_0000);
    check_counters("counters read and counting during a fit_clk reset");
    #2000;
    check(chi2_cut === 16'd144, "settings wait while fit_rst is asserted");
    check(tables_valid === 1'b1 && fit_rst === 1'b1, "tables_valid kept through a fit_clk reset");
    reg_write(16'h0010, 32'h0000_0000);
    while (fit_rst !== 1'b0) @(negedge fit_clk);
    #1;
    stat_pulse = 48'h0200_0000_0800;
    pulses[11]++;
    pulses[41]++;
    @(posedge fit_clk);
    #1;
    stat_pulse = '0;
    #1000;
    check(chi2_cut === 16'h00AA, "waiting setting lands within 1 us after the fit_clk reset");
    check(table_writes == writes_before, "the dropped table write never reaches fit_clk");
    check_counters("pulse in the first fit_clk cycle after its reset");
    reg_write(16'h0031, 32'h0000_0003);
    reg_write(16'h0032, 32'h7777_7777);
    #1000;
    check(tables[7] === 36'h3_7777_7777 && table_writes == writes_before + 1, "the repeated write reaches entry 7");
    copy_entry[0][7] = 36'h3_7777_7777;
    write_setting(16'h0020, 32'd144);
    check(writes_in_reset == 0 && settings_in_reset == 0,
          $sformatf("no table write or setting lands during a fit_clk reset (%0d, %0d)", writes_in_reset, settings_in_reset));

    // timed pulses of every domain
    begin
      longint written, rise [7], fall [7];
      logic [31:0] during_delay, during_pulse;
      reg_write(16'h0011, 32'h0000_007F);
      written = ctrl_cycle;
      foreach (rise[d]) begin
        rise[d] = -1;
        fall[d] = -1;
      end
      fork
        begin
          wait_ctrl(500);
          reg_read(16'h0011, during_delay);
          wait_ctrl(1000);
          reg_read(16'h0011, during_pulse);
          reg_write(16'h0032, 32'h0BAD_0BAD);
          drops = int'(last_latency);
        end
        begin
          logic [6:0] last = requests;
          while (ctrl_cycle - written < 2300) begin
            @(negedge ctrl_clk);
            for (int d = 0; d < 7; d++) begin
              if (requests[d] && !last[d] && rise[d] < 0) rise[d] = ctrl_cycle - written;
              if (!requests[d] && last[d] && fall[d] < 0) fall[d] = ctrl_cycle - written;
            end
            last = requests;
          end
        end
      join
      for (int d = 0; d < 7; d++)
        check(rise[d] >= 1023 && rise[d] <= 1027 && fall[d] - rise[d] >= 1022 && fall[d] - rise[d] <= 1026,
              $sformatf("RESET_PULSE bit %0d: request from cycle %0d to %0d after the write", d, rise[d], fall[d]));
      check(during_delay === 32'h7F && during_pulse === 32'h7F, "RESET_PULSE reads the pulses in progress");
      expect_reg(16'h0011, 32'h0, "RESET_PULSE reads zero when the pulses have ended");
      check(drops < 50, "table write during a fit pulse acknowledged at once");
      expect_reg(16'h0033, 32'd2, "table write during a fit pulse dropped and counted");
      expect_reg(16'h0030, 32'd8, "TABLE_ADDR stays after a dropped write");
    end

    // flash page read
    reg_write(16'h0040, 32'h0082_0300);
    reg_write(16'h0041, 32'h0000_0001);
    wait_flash_idle(1.0e6, took);
    expect_reg(16'h0041, 32'h1, "FLASH_CMD reads the last operation");
    reg_write(16'h0044, 32'h0);
    begin
      int wrong = 0;
      for (int w = 0; w < 64; w++) begin
        logic [31:0] expected;
        for (int k = 0; k < 4; k++) expected[8 * k +: 8] = flash.mem[32'h82_0300 + 4 * w + k];
        reg_read(16'h0045, value);
        if (value !== expected) wrong++;
      end
      check(wrong == 0, $sformatf("page read: %0d of 64 buffer words differ from the flash", wrong));
    end
    expect_reg(16'h0044, 32'h0, "FLASH_BUF_PTR wraps after 64 reads");

    // page program, with the flash busy for a while after it
    reg_write(16'h0044, 32'h0);
    for (int w = 0; w < 64; w++) begin
      page_words[w] = $urandom();
      reg_write(16'h0045, page_words[w]);
    end
    reg_write(16'h0044, 32'd5);
    reg_read(16'h0045, value);
    if (test_case == "page")
      check(value === page_words[5], $sformatf("page buffer word 5 reads %h (words 4 and 6 are %h, %h)",
                                               value, page_words[4], page_words[6]));
    expect_reg(16'h0044, 32'd6, "FLASH_BUF_PTR moves on after a read");
    for (int i = 0; i < 8192; i++) flash.mem[32'h90_0000 + i] = 8'hFF;
    flash.mem[32'h90_1000] = 8'h3C;
    reg_write(16'h0040, 32'h0090_0155);
    reg_write(16'h0041, 32'h0000_0002);
    wait_flash_idle(1.0e6, took);
    check(took > 40_000.0, $sformatf("program: busy until the flash is done (%0.1f us)", took / 1.0e3));
    begin
      int wrong = 0;
      for (int i = 0; i < 256; i++)
        if (flash.mem[32'h90_0100 + i] !== page_words[i / 4][8 * (i % 4) +: 8]) wrong++;
      check(flash.programs == 1 && flash.bad_commands == 0, "program: one page program after a write enable");
      if (test_case == "page")
        check(wrong == 0, $sformatf("program: page at 0x900100 holds the buffer (%0d bytes wrong)", wrong));
    end

    // sector erase
    reg_write(16'h0041, 32'h0000_0003);
    wait_flash_idle(1.0e6, took);
    check(took > 150_000.0, $sformatf("erase: busy until the flash is done (%0.1f us)", took / 1.0e3));
    begin
      int wrong = 0;
      for (int i = 0; i < 4096; i++) if (flash.mem[32'h90_0000 + i] !== 8'hFF) wrong++;
      check(wrong == 0 && flash.mem[32'h90_1000] === 8'h3C && flash.erases == 1,
            "erase: the 4 KiB sector of FLASH_ADDR erased, the next one kept");
    end

    // status read
    status_upper = 7'h2E;
    reg_write(16'h0041, 32'h0000_0004);
    wait_flash_idle(1.0e6, took);
    expect_reg(16'h0042, 32'h0000_5C00, "read status: flash status byte in FLASH_STATUS[15:8]");
    status_upper = '0;

    // golden range
    prior = cs_falls;
    reg_write(16'h0040, 32'h003F_FF00);
    reg_write(16'h0041, 32'h0000_0002);
    wait_ctrl(100);
    reg_write(16'h0040, 32'h0000_0000);
    reg_write(16'h0041, 32'h0000_0003);
    wait_ctrl(100);
    check(cs_falls == prior, "program and erase below 0x400000 send nothing to the flash");
    expect_reg(16'h0043, 32'd2, "FLASH_REFUSALS counts both");
    reg_read(16'h0042, value);
    check(value[1] === 1'b1 && value[0] === 1'b0, $sformatf("FLASH_STATUS refused set (%h)", value));
    reg_write(16'h0042, 32'h0000_0000);
    reg_read(16'h0042, value);
    check(value[1] === 1'b1, "writing zero leaves the refused bit");
    reg_write(16'h0042, 32'h0000_0002);
    reg_read(16'h0042, value);
    check(value[1] === 1'b0, "writing one clears the refused bit");
    reg_write(16'h0040, 32'h0000_0100);
    reg_write(16'h0041, 32'h0000_0001);
    wait_flash_idle(1.0e6, took);
    check(cs_falls == prior + 1, "a page read of the golden range is allowed");
    check(flash.protect_errors == 0 && flash.bad_commands == 0, "flash saw no golden write or bad command");

    // commands and buffer accesses while busy
    reg_write(16'h0040, 32'h0090_0000);
    reg_write(16'h0041, 32'h0000_0003);
    wait_ctrl(50);
    reg_write(16'h0044, 32'd9);
    reg_write(16'h0041, 32'h0000_0001);
    reg_read(16'h0042, value);
    check(value[2:0] === 3'b101, $sformatf("FLASH_CMD while busy: dropped set (%h)", value));
    expect_reg(16'h0041, 32'd3, "FLASH_CMD reads the operation taken, not the dropped one");
    reg_write(16'h0042, 32'h0000_0004);
    reg_write(16'h0045, 32'hDEAD_BEEF);
    reg_read(16'h0042, value);
    check(value[2] === 1'b1, "FLASH_BUF write while busy: dropped set");
    expect_reg(16'h0045, 32'h0, "FLASH_BUF read while busy returns zero");
    expect_reg(16'h0044, 32'd9, "FLASH_BUF_PTR unmoved by accesses while busy");
    wait_flash_idle(1.0e6, took);
    expect_reg(16'h0045, {flash.mem[32'h127], flash.mem[32'h126], flash.mem[32'h125], flash.mem[32'h124]},
               "page buffer kept its word after the dropped write");
    reg_write(16'h0042, 32'h0000_000E);
    expect_reg(16'h0042, 32'h0, "FLASH_STATUS cleared by writing ones to 3:1");

    // clock monitors, read once a gate has passed
    while ($realtime - boot_start < 8.6e6) #10_000;
    begin
      int expected [8];
      for (int c = 0; c < 8; c++) expected[c] = $rtoi(mon_mhz[c] * 1000.0 + 0.5);
      for (int c = 0; c < 8; c++) begin
        reg_read(16'h0140 + 16'(c), value);
        check(int'(value) >= expected[c] - 1 && int'(value) <= expected[c] + 1,
              $sformatf("CLOCK_KHZ %0d reads %0d, expected %0d within 1", c, value, expected[c]));
      end
    end
    mon_on = 0;
    stopped_at = $realtime;

    // reload with copy A bad: copy B, a held host write, a clear and a setting between entries
    write_copy(0, COPY_A, 1);
    watch_first_write = 1;
    reg_write(16'h0041, 32'h0000_0005);
    wait_ctrl(100);
    expect_reg(16'h0042, 32'h0000_0011, "reload: FLASH_STATUS busy and load running");
    reg_read(16'h0002, value);
    check(value[5] === 1'b1 && value[4] === 1'b0, "reload: STATUS load running, tables not valid");
    reg_write(16'h0041, 32'h0000_0005);
    reg_read(16'h0042, value);
    check(value[2] === 1'b1, "reload: a second load while busy is dropped");
    reg_write(16'h0042, 32'h0000_0004);
    #500_000;
    repeat (10) pulse_bits(48'h0001_0001_0000);
    reg_write(16'h0013, 32'h1);
    check(last_latency < 2000, $sformatf("reload: COUNTER_CLEAR acknowledged between entries (%0d cycles)", last_latency));
    for (int i = 0; i < N_COUNTERS; i++) pulses[i] = 0;
    write_setting(16'h0021, 32'h0000_0400);
    check(last_latency < 200, $sformatf("reload: setting acknowledged at once (%0d cycles)", last_latency));
    #1000;
    check(pivot_floor === 16'h0400 && tables_valid === 1'b0, "reload: setting reaches fit_clk during the load");
    reg_write(16'h0030, 32'd100);
    reg_write(16'h0031, 32'h0000_0009);
    host_entry = 36'h9_0C0F_FEE0;
    reg_write(16'h0032, 32'h0C0F_FEE0, 400_000);
    check(tables_valid === 1'b1 && $realtime - valid_rise < 50_000.0,
          $sformatf("reload: table write held until the load ended (%0.0f us after it)", ($realtime - valid_rise) / 1.0e3));
    check(valid_low_at_first_write && valid_fall > 0.0, "reload: tables_valid fell before the first entry was overwritten");
    #1000;
    compare_tables(1, "reload: tables hold copy B with the host's entry 100", 100, host_entry);
    expect_reg(16'h0002, 32'h0000_005A, "reload: STATUS copy A bad, tables valid");
    expect_reg(16'h0030, 32'd101, "reload: TABLE_ADDR moved on after the held write");
    check_counters("reload: counters cleared between loader entries");
    write_setting(16'h0021, 32'd2048);

    // both copies bad
    write_copy(1, COPY_B, 1);
    reg_write(16'h0041, 32'h0000_0005);
    wait_flash_idle(9.0e6, took);
    check(took > 6.5e6 && took < 8.5e6, $sformatf("both copies read in %0.0f us", took / 1.0e3));
    expect_reg(16'h0002, 32'h0000_00CA, "both copies bad: STATUS bits 6 and 7, tables not valid");
    check(tables_valid === 1'b0, "both copies bad: tables_valid stays low");

    // copy A good again
    write_copy(0, COPY_A, 0);
    write_copy(1, COPY_B, 0);
    reg_write(16'h0041, 32'h0000_0005);
    wait_valid(1'b1, 5.0e6, seen);
    check(seen, "copy A loads again");
    compare_tables(0, "tables hold copy A again");
    expect_reg(16'h0002, 32'h0000_001A, "STATUS after the good load");

    // a table write that the fit side does not take in 2^19 cycles
    force_fit_rst = 1;
    #500;
    reg_write(16'h0030, 32'd300);
    reg_write(16'h0031, 32'd0);
    writes_before = table_writes;
    reg_read(16'h0033, prior);
    reg_write(16'h0032, 32'h0000_0301);
    check(last_latency < 100, "first write behind a stalled fit side taken by the crossing");
    reg_write(16'h0032, 32'h0000_0302, 600_000);
    check(last_latency >= 524_288 && last_latency < 524_388,
          $sformatf("second write dropped after %0d cycles (2^19)", last_latency));
    expect_reg(16'h0033, prior + 1, "the timed-out write is counted in TABLE_DROPS");
    expect_reg(16'h0030, 32'd301, "TABLE_ADDR stays at the timed-out entry");
    force_fit_rst = 0;
    #2000;
    check(table_writes == writes_before + 1 && tables[300] === 36'h0_0000_0301 && tables[301] === copy_entry[0][301],
          $sformatf("after the stall only the taken write lands (%0d writes, entries %h %h, entry 301 was %h)",
                    table_writes - writes_before, tables[300], tables[301], copy_entry[0][301]));

    // a stopped clock reads zero after the next gate
    while ($realtime - stopped_at < 16.2e6) #10_000;
    expect_reg(16'h0141, 32'h0, "CLOCK_KHZ of a stopped clock");

    // PLL unlock in mid-operation
    reg_write(16'h0003, 32'h5555_AAAA);
    reg_write(16'h0010, 32'h0000_0020);
    write_setting(16'h0020, 32'h0000_0321);
    #1000;
    ctrl_reset_cycle("PLL unlock", 3000.0);
    reg_chi2 = 16'd144;
    reg_pivot = 16'd2048;
    reg_share = 5'd8;
    reg_spy = '0;
    note_settings();
    expect_reg(16'h0003, 32'h0, "PLL unlock: SCRATCH back to its default");
    expect_reg(16'h0010, 32'h0, "PLL unlock: RESET_HOLD back to its default");
    expect_reg(16'h0020, 32'd144, "PLL unlock: CHI2_CUT back to its default");
    #2000;
    check(chi2_cut === 16'd144, "PLL unlock: default settings sent to fit_clk again");
    check(tables_valid === 1'b0, "PLL unlock: tables reloading");
    wait_valid(1'b1, 5.0e6, seen);
    check(seen, "PLL unlock: tables valid again after the reload");
    compare_tables(0, "PLL unlock: tables reloaded from copy A");

    // bus behaviour over the whole run
    check(stray_acks == 0 && bus_errors == 0, $sformatf("register bus: %0d stray and %0d bad acknowledges", stray_acks, bus_errors));
    check(spi_errors == 0, $sformatf("SPI pin timing: %0d errors", spi_errors));
    check(settings_torn == 0 && settings_changes > 0,
          $sformatf("fit settings changed %0d times, every time to a whole register state", settings_changes));
  endtask

  // Status polls that give up: 2^22 status bytes, then the poll timeout bit
  task automatic run_poll();
    logic [31:0] value;
    real took;
    real start;
    longint bytes_before;
    flash.protect_end = 32'h40_0000;
    mon_on = 0;
    @(posedge ctrl_clk);
    pll_locked = 1'b1;
    wait_ctrl(200);
    wait_flash_idle(10.0e6, took);
    fit_running = 0;
    wip_stuck = 1;
    reg_write(16'h0040, 32'h0090_0000);
    reg_write(16'h0041, 32'h0000_0003);
    wait_ctrl(10);
    bytes_before = status_bytes;
    start = $realtime;
    wait(!dut.u_flash.busy);
    took = $realtime - start;
    reg_read(16'h0042, value);
    check(value[3] === 1'b1 && value[0] === 1'b0, $sformatf("poll timeout bit set (%h)", value));
    check(status_bytes - bytes_before >= 64'd4194304 && status_bytes - bytes_before <= 64'd4194305,
          $sformatf("gave up after %0d status bytes (2^22)", status_bytes - bytes_before));
    check(took > 1.2e9 && took < 1.8e9, $sformatf("gave up after %0.3f s (about 1.5)", took / 1.0e9));
    reg_write(16'h0042, 32'h0000_0008);
    expect_reg(16'h0042, 32'h0000_0100, "poll timeout bit cleared by writing one");
  endtask

  // Boot with copy A bad: both copies read, against the longest load the specification gives
  task automatic run_load_time();
    bit seen;
    real start, took;
    for (int r = 0; r < 2048; r++) begin
      copy_entry[0][r] = {$urandom(), $urandom()} & 36'hF_FFFF_FFFF;
      copy_entry[1][r] = ~copy_entry[0][r] & 36'hF_FFFF_FFFF;
    end
    write_copy(0, COPY_A, 1);
    write_copy(1, COPY_B, 0);
    flash.protect_end = 32'h40_0000;
    mon_on = 0;
    #1000;
    @(posedge ctrl_clk);
    #1;
    pll_locked = 1'b1;
    start = $realtime;
    wait_valid(1'b1, 12.0e6, seen);
    took = valid_rise - start;
    check(seen, "boot with copy A bad: tables valid");
    compare_tables(1, "boot with copy A bad: tables hold copy B");
    expect_reg(16'h0002, 32'h0000_005A, "boot with copy A bad: STATUS copy A bad, tables valid");
    check(took <= 7.4e6, $sformatf("load of both copies took %0.0f us, up to 7,400 us by the specification", took / 1.0e3));
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("verbose=%d", verbose));
    if (test_case == "main" || test_case == "page") run_main();
    else if (test_case == "poll") run_poll();
    else if (test_case == "load_time") run_load_time();
    else fail($sformatf("unknown case %s", test_case));
    finish_test();
  end

  initial begin
    #2.5e9;
    fail("time limit");
    finish_test();
  end

endmodule
