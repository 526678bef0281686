// Unit testbench of eth_top behind its RGMII cells, with a register bus slave and spy taps
`timescale 1ns/1fs
module tb_eth;
  import tb_pkg::*;
  import trkfit_pkg::*;

  string fault = "";
  string test_case = "main";

  localparam logic [47:0] OWN_MAC = 48'h02_54_46_00_00_01;
  localparam logic [31:0] OWN_IP = 32'hC0A8_0164;
  localparam logic [15:0] REG_PORT = 16'h7A00;
  localparam logic [15:0] SPY_PORT = 16'h7A01;
  localparam int REPLY_MAX = 1472;

  // Clocks. The PHY's receive clock runs 100 ppm slow against eth_tx_clk.
  logic eth_tx_clk = 1'b0;
  logic eth_txc_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic ctrl_clk = 1'b0;
  logic fit_clk = 1'b0;

  always #4.0 eth_tx_clk = ~eth_tx_clk;
  initial begin
    #2.0;
    forever #4.0 eth_txc_clk = ~eth_txc_clk;
  end
  initial begin
    #1.3;
    forever #4.0004 rgmii_rxc = ~rgmii_rxc;
  end
  always #10.0 ctrl_clk = ~ctrl_clk;
  always #(1.0e3 / 90.0 / 2.0) fit_clk = ~fit_clk;

  logic [31:0] image_ip = OWN_IP;

  // Resets, each synchronized in its own domain as at the top level
  bit eth_request = 1;
  bit ctrl_request = 1;
  bit fit_request = 1;
  logic eth_rx_clk, eth_rx_rst, eth_tx_rst, ctrl_rst, fit_rst;

  top_reset_sync u_tx_rst (.clk(eth_tx_clk), .request(eth_request), .rst(eth_tx_rst));
  top_reset_sync u_rx_rst (.clk(eth_rx_clk), .request(eth_request), .rst(eth_rx_rst));
  top_reset_sync u_ctrl_rst (.clk(ctrl_clk), .request(ctrl_request), .rst(ctrl_rst));
  top_reset_sync u_fit_rst (.clk(fit_clk), .request(fit_request), .rst(fit_rst));

  // Device under test
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic        rgmii_txc;
  logic [3:0]  rgmii_txd;
  logic        rgmii_tx_ctl;
  logic [7:0]  gmii_rxd, gmii_txd;
  logic        gmii_rx_dv, gmii_rx_er, gmii_tx_en, gmii_tx_er;
  logic        mdc, mdio_out, mdio_oe, mdio_in, phy_rst_n;
  logic        reg_req, reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack = 1'b0;
  logic [31:0] reg_rdata = '0;
  logic [15:0] spy_prescale = '0;
  word_t       link_word [N_LINKS] = '{default: '0};
  logic        link_valid [N_LINKS] = '{default: 1'b0};
  logic        link_ready [N_LINKS] = '{default: 1'b0};
  word_t       rec_word = '0;
  logic        rec_valid = 1'b0;
  logic        rec_ready = 1'b0;
  logic        flagged_pulse, track_pulse, cand_drop_pulse, result_drop_pulse;

  top_rgmii u_rgmii (
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .eth_rx_clk, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .eth_tx_clk, .eth_txc_clk, .gmii_txd, .gmii_tx_en, .gmii_tx_er, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl
  );

  eth_top dut (
    .eth_rx_clk, .eth_rx_rst, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .eth_tx_clk, .eth_tx_rst, .gmii_txd, .gmii_tx_en, .gmii_tx_er,
    .mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_rst_n,
    .ctrl_clk, .ctrl_rst, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .fit_clk, .fit_rst, .spy_prescale, .link_word, .link_valid, .link_ready,
    .rec_word, .rec_valid, .rec_ready, .flagged_pulse, .track_pulse, .cand_drop_pulse, .result_drop_pulse
  );

  // Register bus slave in ctrl_clk. It acknowledges a few cycles after the request, or
  // after slow_cycles for slow_addr, and logs every access.
  logic [31:0] slave_regs [int];
  int          slow_addr = -1;
  int          slow_cycles = 0;
  bit          log_we [$];
  logic [15:0] log_addr [$];
  logic [31:0] log_data [$];
  int          bus_errors = 0;

  task automatic bus_error(string what);
    bus_errors++;
    if (bus_errors <= 5) $display("[%0t] register bus: %s", $realtime, what);
  endtask

  function automatic logic [31:0] slave_value(input logic [15:0] addr);
    return slave_regs.exists(int'(addr)) ? slave_regs[int'(addr)] : {addr, ~addr};
  endfunction

  initial begin
    slave_regs[0] = 32'h5446_4954;
    forever begin
      @(negedge ctrl_clk);
      if (reg_req && !ctrl_rst) begin
        bit we;
        logic [15:0] addr;
        logic [31:0] data;
        int wait_cycles;
        we = reg_we;
        addr = reg_addr;
        data = reg_wdata;
        wait_cycles = (int'(addr) == slow_addr) ? slow_cycles : $urandom_range(1, 4);
        log_we.push_back(we);
        log_addr.push_back(addr);
        log_data.push_back(data);
        repeat (wait_cycles) begin
          @(negedge ctrl_clk);
          if (reg_req) bus_error("request while one is open");
          if (reg_we !== we || reg_addr !== addr || (we && reg_wdata !== data))
            bus_error($sformatf("fields moved before the acknowledge (%b %h %h to %b %h %h)", we, addr, data,
                                reg_we, reg_addr, reg_wdata));
        end
        @(posedge ctrl_clk);
        #1;
        if (we) slave_regs[int'(addr)] = data;
        reg_rdata = we ? 32'hDEAD_DEAD : slave_value(addr);
        reg_ack = 1'b1;
        @(posedge ctrl_clk);
        #1;
        reg_ack = 1'b0;
      end
    end
  end

  // RGMII receive: each symbol is {dv, er, byte}, the low nibble ahead of the rising RXC
  // and the high nibble ahead of the falling one, both centred between the edges
  logic [9:0] rx_symbols [$];
  bit         rx_busy = 0;

  initial begin
    forever begin
      logic [9:0] symbol;
      @(negedge rgmii_rxc);
      #2.0;
      if (rx_symbols.size() > 0) begin
        symbol = rx_symbols[0];
        rx_symbols.delete(0);
        rx_busy = 1;
      end else begin
        symbol = '0;
        rx_busy = 0;
      end
      rgmii_rxd = symbol[3:0];
      rgmii_rx_ctl = symbol[9];
      @(posedge rgmii_rxc);
      #2.0;
      rgmii_rxd = symbol[7:4];
      rgmii_rx_ctl = symbol[9] ^ symbol[8];
    end
  end

  // The frame under construction, then sent with preamble, FCS and gap
  logic [7:0] frame [$];

  task automatic send_frame(input int er_at = -1, input bit bad_fcs = 0, input int preamble = 7);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    if (bad_fcs) crc ^= 32'h0001_0000;
    repeat (preamble) rx_symbols.push_back({2'b10, 8'h55});
    rx_symbols.push_back({2'b10, 8'hD5});
    foreach (frame[i]) rx_symbols.push_back({1'b1, i == er_at, frame[i]});
    for (int b = 0; b < 4; b++) rx_symbols.push_back({2'b10, crc[8 * b +: 8]});
    repeat (12) rx_symbols.push_back(10'h000);
  endtask

  task automatic wait_sent();
    while (rx_symbols.size() > 0 || rx_busy) @(posedge rgmii_rxc);
  endtask

  task automatic put16(input logic [15:0] v);
    frame.push_back(v[15:8]);
    frame.push_back(v[7:0]);
  endtask

  task automatic put32(input logic [31:0] v);
    put16(v[31:16]);
    put16(v[15:0]);
  endtask

  task automatic put_mac(input logic [47:0] v);
    for (int i = 5; i >= 0; i--) frame.push_back(v[8 * i +: 8]);
  endtask

  function automatic logic [15:0] ip_checksum(input int start);
    logic [31:0] sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {frame[start + i], frame[start + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // Hosts
  typedef struct {
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
  } host_t;

  host_t host1 = '{48'h02_00_00_00_00_10, 32'hC0A8_010A, 16'd5000};
  host_t host2 = '{48'h02_00_00_00_00_20, 32'hC0A8_0114, 16'd6001};

  // UDP datagram options
  logic [47:0] opt_dst_mac;
  logic [31:0] opt_dst_ip;
  logic [15:0] opt_dst_port;
  bit          opt_bad_sum;
  bit          opt_ip_option;
  logic [15:0] opt_fragment;
  int          opt_pad_to;
  logic [31:0] opt_pad_word;
  logic [15:0] opt_udp_sum;
  int          opt_trim;

  task automatic default_options();
    opt_dst_mac = OWN_MAC;
    opt_dst_ip = image_ip;
    opt_dst_port = REG_PORT;
    opt_bad_sum = 0;
    opt_ip_option = 0;
    opt_fragment = 16'h4000;
    opt_pad_to = 0;
    opt_pad_word = 32'h0001_0000;
    opt_udp_sum = 16'h0000;
    opt_trim = 0;
  endtask

  // The request's payload words
  logic [31:0] words [$];

  task automatic build_udp(input host_t host);
    int ip_start, ihl;
    int payload_bytes = 4 * words.size();
    frame.delete();
    put_mac(opt_dst_mac);
    put_mac(host.mac);
    put16(16'h0800);
    ip_start = frame.size();
    ihl = opt_ip_option ? 6 : 5;
    frame.push_back(8'(8'h40 + ihl));
    frame.push_back(8'h00);
    put16(16'(4 * ihl + 8 + payload_bytes - opt_trim));
    put16(16'h1234);
    put16(opt_fragment);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    put16(16'h0000);
    put32(host.ip);
    put32(opt_dst_ip);
    if (opt_ip_option) put32(32'h0101_0101);
    begin
      logic [31:0] sum = 0;
      for (int i = 0; i < 4 * ihl; i += 2) sum += {frame[ip_start + i], frame[ip_start + i + 1]};
      while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
      sum[15:0] = ~sum[15:0];
      if (opt_bad_sum) sum[15:0] ^= 16'h0100;
      frame[ip_start + 10] = sum[15:8];
      frame[ip_start + 11] = sum[7:0];
    end
    put16(host.port);
    put16(opt_dst_port);
    put16(16'(8 + payload_bytes - opt_trim));
    put16(opt_udp_sum);
    foreach (words[i]) put32(words[i]);
    while (frame.size() < 60 || frame.size() < opt_pad_to) put32(opt_pad_word);
  endtask

  task automatic send_request(input host_t host);
    build_udp(host);
    send_frame();
  endtask

  task automatic build_arp(input host_t host, input logic [31:0] target);
    frame.delete();
    put_mac(48'hFFFF_FFFF_FFFF);
    put_mac(host.mac);
    put16(16'h0806);
    put32(32'h0001_0800);
    put32(32'h0604_0001);
    put_mac(host.mac);
    put32(host.ip);
    put_mac(48'h0);
    put32(target);
    while (frame.size() < 60) frame.push_back(8'h00);
  endtask

  // RGMII transmit: the PHY takes the low nibble and TX_EN on the rising TXC and the high
  // nibble and TX_EN xor TX_ER on the falling one
  logic [7:0] out_mem [int];
  int         out_start [int];
  int         out_length [int];
  int         out_count = 0;
  int         out_fill = 0;
  int         tx_errors = 0;
  int         gap_errors = 0;
  int         format_errors = 0;
  logic [3:0] txd_rise;
  logic       txen_rise;
  bit         in_frame = 0;
  int         idle_bytes = 100;
  logic [7:0] current [$];
  bit         cut_by_reset = 0;
  int         frames_cut = 0;

  // The port's reset can cut the frame being sent, which then ends early with a bad FCS.
  // What the pins carry then is not specified, so such a frame is set aside and counted.
  always @(posedge eth_tx_clk)
    if (eth_tx_rst && in_frame) cut_by_reset = 1;

  task automatic format_error(string what);
    format_errors++;
    if (format_errors <= 8) $display("[%0t] output frame %0d: %s", $realtime, out_count, what);
  endtask

  always @(posedge rgmii_txc) begin
    txd_rise = rgmii_txd;
    txen_rise = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (txen_rise) begin
      if (!in_frame && idle_bytes < 12) begin
        gap_errors++;
        $display("[%0t] inter-frame gap of %0d bytes", $realtime, idle_bytes);
      end
      if (rgmii_tx_ctl !== 1'b1) tx_errors++;
      in_frame = 1;
      current.push_back({rgmii_txd, txd_rise});
    end else if (in_frame) begin
      in_frame = 0;
      idle_bytes = 0;
      close_frame();
    end else begin
      idle_bytes++;
    end
  end

  // Kinds of frames received by the hosts
  localparam int K_ARP = 1, K_REPLY = 2, K_SPY = 3;
  int out_kind [int];
  logic [47:0] out_dst_mac [int];
  logic [31:0] out_src_ip [int];
  logic [31:0] out_dst_ip [int];
  logic [15:0] out_dst_port [int];
  int replies_seen = 0, arps_seen = 0, spies_seen = 0;

  function automatic logic [15:0] get16(input int at);
    return {out_mem[at], out_mem[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input int at);
    return {get16(at), get16(at + 2)};
  endfunction

  task automatic close_frame();
    logic [31:0] crc = 32'hFFFF_FFFF;
    int n = current.size();
    int f = out_count;
    if (cut_by_reset) begin
      $display("[%0t] output frame of %0d bytes cut by the Ethernet reset, not checked", $realtime, n);
      frames_cut++;
      cut_by_reset = 0;
      current.delete();
      return;
    end
    for (int i = 0; i < 7; i++) if (i >= n || current[i] !== 8'h55) begin
      format_error("bad preamble");
      break;
    end
    if (n < 8 || current[7] !== 8'hD5) format_error("no start delimiter");
    if (n - 8 < 64) format_error($sformatf("%0d bytes, below 64", n - 8));
    for (int i = 8; i < n; i++) crc = crc32_byte(crc, current[i]);
    if (crc !== 32'hDEBB_20E3) format_error("bad FCS");
    out_start[f] = out_fill;
    out_length[f] = n - 12;
    for (int i = 8; i < n - 4; i++) out_mem[out_fill++] = current[i];
    current.delete();
    out_count++;
    classify(f);
  endtask

  task automatic classify(input int f);
    int s = out_start[f];
    logic [15:0] kind = get16(s + 12);
    out_kind[f] = 0;
    out_dst_mac[f] = {get16(s), get32(s + 2)};
    if ({get16(s + 6), get32(s + 8)} !== OWN_MAC) format_error("source MAC");
    if (kind == 16'h0806) begin
      out_kind[f] = K_ARP;
      arps_seen++;
    end else if (kind == 16'h0800) begin
      logic [31:0] sum = 0;
      logic [15:0] total = get16(s + 16);
      for (int i = 0; i < 20; i += 2) sum += get16(s + 14 + i);
      while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
      if (out_mem[s + 14] !== 8'h45) format_error("IP version or header length");
      if (sum[15:0] !== 16'hFFFF) format_error("IP header checksum");
      if (out_mem[s + 23] !== 8'd17) format_error("IP protocol");
      if (get16(s + 20) & 16'h3FFF) format_error("IP fragment");
      if (14 + int'(total) > out_length[f]) format_error("IP length past the frame");
      if (get16(s + 38) !== total - 16'd20) format_error("UDP length");
      if (get16(s + 40) !== 16'h0000) format_error("UDP checksum not zero");
      out_src_ip[f] = get32(s + 26);
      out_dst_ip[f] = get32(s + 30);
      out_dst_port[f] = get16(s + 36);
      if (out_src_ip[f] !== image_ip) format_error($sformatf("source IP %h", out_src_ip[f]));
      if (get16(s + 34) == REG_PORT) begin
        out_kind[f] = K_REPLY;
        replies_seen++;
      end else if (get16(s + 34) == SPY_PORT && get16(s + 36) == SPY_PORT) begin
        out_kind[f] = K_SPY;
        spies_seen++;
        take_spy(f);
      end else begin
        format_error("unknown UDP ports");
      end
    end else begin
      format_error($sformatf("type %h", kind));
    end
  endtask

  // Spy datagrams: each source's words by stream position, and item boundaries
  logic [35:0] spy_words [longint];
  longint      spy_next [5] = '{default: 0};
  longint      spy_gap [5] = '{default: 0};
  int          item_left [5] = '{default: 0};
  int          spy_errors = 0;
  host_t       spy_host_expected;
  int          spy_wrong_host = 0;
  bit          spy_host_known = 0;

  task automatic spy_error(string what);
    spy_errors++;
    if (spy_errors <= 8) $display("[%0t] spy datagram %0d: %s", $realtime, out_count, what);
  endtask

  function automatic int item_length(input int source, input logic [35:0] w);
    if (source == 4)
      return w[35:34] == 2'b01 ? 4 : 2;
    return 1 + int'(w[29:28]) + int'(w[33:30]);
  endfunction

  task automatic take_spy(input int f);
    int p = out_start[f] + 42;
    int payload = int'(get16(out_start[f] + 38)) - 8;
    int source = int'(out_mem[p + 2]);
    logic [31:0] position = get32(p + 4);
    logic [15:0] first = get16(p + 8);
    int count = int'(get16(p + 10));
    int expected_first = 16'hFFFF;
    if (!spy_host_known || out_dst_mac[f] !== spy_host_expected.mac || out_dst_ip[f] !== spy_host_expected.ip)
      spy_wrong_host++;
    if (get16(p) !== 16'h5453) spy_error("magic");
    if (source > 4 || out_mem[p + 3] !== 8'h00) begin
      spy_error($sformatf("source byte %0d", source));
      return;
    end
    if (count < 1 || count > 256 || payload != 12 + 5 * count) spy_error($sformatf("%0d words in %0d bytes", count, payload));
    if (longint'(position) != spy_next[source]) begin
      spy_gap[source] += longint'(position) - spy_next[source];
      item_left[source] = (first == 16'hFFFF) ? count + 1000 : int'(first);
    end
    for (int w = 0; w < count; w++) begin
      logic [35:0] value;
      int b = p + 12 + 5 * w;
      if (out_mem[b][7:4] !== 4'h0) spy_error("high nibble of a word's first byte");
      value = {out_mem[b][3:0], get32(b + 1)};
      spy_words[(longint'(source) << 32) | (longint'(position) + w)] = value;
      if (item_left[source] == 0) begin
        if (expected_first == 16'hFFFF) expected_first = w;
        item_left[source] = item_length(source, value) - 1;
      end else begin
        item_left[source]--;
      end
    end
    if (item_left[source] > 1000) item_left[source] = 0;
    if (int'(first) != expected_first) spy_error($sformatf("first item at %0d, header says %0d", expected_first, first));
    spy_next[source] = longint'(position) + count;
  endtask

  // Waiting for frames
  int consumed = 0;

  task automatic next_reply(input real limit_ns, output int f);
    real start = $realtime;
    f = -1;
    while ($realtime - start < limit_ns) begin
      while (consumed < out_count) begin
        if (out_kind[consumed] == K_REPLY) begin
          f = consumed++;
          return;
        end
        consumed++;
      end
      #100;
    end
  endtask

  task automatic next_arp(input real limit_ns, output int f);
    real start = $realtime;
    f = -1;
    while ($realtime - start < limit_ns) begin
      while (consumed < out_count) begin
        if (out_kind[consumed] == K_ARP) begin
          f = consumed++;
          return;
        end
        consumed++;
      end
      #100;
    end
  endtask

  // Protocol model: the reply and the accesses that a request's words must give
  logic [31:0] want_reply [$];
  bit          want_we [$];
  logic [15:0] want_addr [$];
  logic [31:0] want_data [$];

  task automatic model_request();
    logic [31:0] shadow [int];
    int at = 1;
    int used = 4;
    foreach (slave_regs[a]) shadow[a] = slave_regs[a];
    want_reply.delete();
    want_we.delete();
    want_addr.delete();
    want_data.delete();
    want_reply.push_back(words[0]);
    while (at < words.size()) begin
      logic [31:0] command = words[at];
      int n = int'(command[23:16]);
      bit write = command[24];
      bit fixed = command[25];
      if (command[31:26] != 0) break;
      if (write && words.size() - at - 1 < n) break;
      if (used + 4 + (write ? 0 : 4 * n) > REPLY_MAX) break;
      want_reply.push_back(command);
      used += 4 + (write ? 0 : 4 * n);
      for (int i = 0; i < n; i++) begin
        logic [15:0] addr = fixed ? command[15:0] : command[15:0] + 16'(i);
        want_we.push_back(write);
        want_addr.push_back(addr);
        if (write) begin
          want_data.push_back(words[at + 1 + i]);
          shadow[int'(addr)] = words[at + 1 + i];
        end else begin
          want_data.push_back(32'h0);
          want_reply.push_back(shadow.exists(int'(addr)) ? shadow[int'(addr)] : {addr, ~addr});
        end
      end
      at += 1 + (write ? n : 0);
    end
  endtask

  // Sends words from host, and checks the reply and the bus accesses against the model
  task automatic exchange(input host_t host, input string what, input bit answered = 1);
    int f, log_start;
    model_request();
    log_start = log_addr.size();
    send_request(host);
    next_reply(answered ? 200_000.0 : 60_000.0, f);
    if (!answered) begin
      check(f < 0 && log_addr.size() == log_start, $sformatf("%s: no reply and no access", what));
      return;
    end
    check(f >= 0, $sformatf("%s: reply received", what));
    if (f < 0) return;
    check_reply(f, host, what);
    begin
      int wrong = 0;
      if (log_addr.size() - log_start != want_addr.size()) wrong++;
      else
        for (int i = 0; i < want_addr.size(); i++)
          if (log_we[log_start + i] != want_we[i] || log_addr[log_start + i] !== want_addr[i] ||
              (want_we[i] && log_data[log_start + i] !== want_data[i])) begin
            if (wrong == 0) $display("access %0d is %b %h %h, expected %b %h %h", i, log_we[log_start + i],
                                     log_addr[log_start + i], log_data[log_start + i], want_we[i], want_addr[i], want_data[i]);
            wrong++;
          end
      check(wrong == 0, $sformatf("%s: %0d bus accesses in order for %0d expected", what,
                                  log_addr.size() - log_start, want_addr.size()));
    end
  endtask

  task automatic check_reply(input int f, input host_t host, input string what);
    int s = out_start[f];
    int length = int'(get16(s + 38)) - 8;
    int wrong = 0;
    check(out_dst_mac[f] === host.mac && out_dst_ip[f] === host.ip && out_dst_port[f] === host.port,
          $sformatf("%s: reply addressed to the requesting host and port", what));
    if (length != 4 * want_reply.size()) wrong++;
    else
      for (int i = 0; i < want_reply.size(); i++) begin
        logic [31:0] expected = want_reply[i];
        if (fault == "expect" && what == "example request" && i == 0) expected ^= 32'h1;
        if (get32(s + 42 + 4 * i) !== expected) begin
          if (wrong == 0) $display("reply word %0d is %h, expected %h", i, get32(s + 42 + 4 * i), expected);
          wrong++;
        end
      end
    check(wrong == 0, $sformatf("%s: reply of %0d bytes, %0d expected", what, length, 4 * want_reply.size()));
  endtask

  task automatic local_read(input host_t host, input logic [15:0] addr, output logic [31:0] value);
    int f;
    words = '{{16'h5446, 16'h0E0E}, {8'h00, 8'd1, addr}};
    send_request(host);
    next_reply(200_000.0, f);
    value = (f >= 0) ? get32(out_start[f] + 42 + 8) : 32'hXXXX_XXXX;
  endtask

  task automatic local_write(input host_t host, input logic [15:0] addr, input logic [31:0] value);
    int f;
    words = '{{16'h5446, 16'h0E0F}, {8'h01, 8'd1, addr}, value};
    send_request(host);
    next_reply(200_000.0, f);
    check(f >= 0, $sformatf("write of %h answered", addr));
  endtask

  // Bench's own count of the port's counters
  int count_rx_good = 0, count_rx_bad = 0, count_requests = 0, count_arps = 0;

  // MDIO PHY: takes bits on the rising MDC and drives read data after it
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  logic [63:0] phy_shift = '1;
  int          phy_bits = 0;
  logic [15:0] phy_regs [32];
  logic [4:0]  phy_addr_seen;
  logic [4:0]  phy_reg_seen;
  int          mdio_frames = 0;
  int          mdio_errors = 0;
  logic [15:0] phy_read_data;

  assign mdio_in = mdio_oe ? mdio_out : (phy_drive ? phy_bit : 1'b1);

  always @(posedge mdc) begin
    if (mdio_oe) begin
      phy_shift = {phy_shift[62:0], mdio_out};
      phy_bits++;
    end else if (!phy_drive) begin
      phy_shift = {phy_shift[62:0], 1'b1};
      phy_bits++;
    end
    // preamble, start, opcode, PHY and register address
    if (phy_shift[13:12] == 2'b01 && phy_shift[45:14] == 32'hFFFF_FFFF && !phy_drive) begin
      if (phy_shift[11:10] == 2'b10) begin
        phy_addr_seen = phy_shift[9:5];
        phy_reg_seen = phy_shift[4:0];
        phy_read_data = phy_regs[phy_shift[4:0]];
        fork
          begin
            logic [15:0] data;
            data = phy_read_data;
            @(posedge mdc);
            #10;
            phy_drive = 1'b1;
            phy_bit = 1'b0;
            for (int i = 15; i >= 0; i--) begin
              @(posedge mdc);
              #10;
              phy_bit = data[i];
            end
            @(posedge mdc);
            #10;
            phy_drive = 1'b0;
            mdio_frames++;
          end
        join_none
        phy_shift = '1;
      end
    end
    if (phy_shift[31:30] == 2'b01 && phy_shift[63:32] == 32'hFFFF_FFFF && phy_shift[29:28] == 2'b01) begin
      if (phy_shift[17:16] != 2'b10) mdio_errors++;
      phy_addr_seen = phy_shift[27:23];
      phy_reg_seen = phy_shift[22:18];
      phy_regs[phy_shift[22:18]] = phy_shift[15:0];
      mdio_frames++;
      phy_shift = '1;
    end
  end

  // Spy taps: items driven on the link and record buses, and the fit-side pulses
  logic [35:0] driven_words [longint];
  int          driven_items [5] = '{default: 0};
  int          driven_fill [5] = '{default: 0};
  int          item_start [longint];
  int          cand_drops = 0, result_drops = 0, flagged_seen = 0, tracks_seen = 0;
  int          flagged_sent = 0, tracks_sent = 0;
  int          link_rate = 20;

  always @(posedge fit_clk) begin
    if (cand_drop_pulse) cand_drops++;
    if (result_drop_pulse) result_drops++;
    if (flagged_pulse) flagged_seen++;
    if (track_pulse) tracks_seen++;
  end

  // One item on a link: a candidate or an end-of-event word. Candidates are logged.
  task automatic drive_link(input int link, input bit candidate);
    logic [35:0] item [$];
    int hits = $urandom_range(0, 12);
    int seeds = $urandom_range(0, 3);
    if (candidate) begin
      item.push_back({2'b00, 4'(hits), 2'(seeds), 10'($urandom()), 2'b00, 16'($urandom())});
      repeat (seeds + hits) item.push_back({$urandom(), $urandom()} & 36'hF_FFFF_FFFF);
      item_start[(longint'(link) << 32) | driven_items[link]] = driven_fill[link];
      driven_items[link]++;
      foreach (item[i]) driven_words[(longint'(link) << 32) | driven_fill[link]++] = item[i];
    end else begin
      item.push_back({2'b01, 6'd0, 10'($urandom()), 2'b00, 16'($urandom())});
    end
    foreach (item[i]) begin
      @(posedge fit_clk);
      #1;
      link_word[link] = item[i];
      link_valid[link] = 1'b1;
      link_ready[link] = 1'b0;
      while (!link_ready[link]) begin
        @(posedge fit_clk);
        #1;
        link_ready[link] = $urandom_range(0, 3) != 0;
      end
      @(posedge fit_clk);
      #1;
      link_valid[link] = 1'b0;
      link_ready[link] = 1'b0;
      link_word[link] = {$urandom(), $urandom()};
      repeat ($urandom_range(0, link_rate)) @(posedge fit_clk);
    end
  endtask

  // One record: 0 track, 1 flagged, 2 trailer. Tracks and flagged records are logged.
  task automatic drive_record(input int kind);
    logic [35:0] item [$];
    case (kind)
      0: begin
        item.push_back({2'b01, 6'd0, 28'($urandom())});
        repeat (3) item.push_back({$urandom(), $urandom()} & 36'hF_FFFF_FFFF);
        tracks_sent++;
      end
      1: begin
        item.push_back({2'b10, 6'b000001, 28'($urandom())});
        item.push_back({$urandom(), $urandom()} & 36'hF_FFFF_FFFF);
        flagged_sent++;
      end
      default: begin
        item.push_back({2'b11, 34'($urandom())});
        item.push_back({$urandom(), $urandom()} & 36'hF_FFFF_FFFF);
      end
    endcase
    if (kind != 2) begin
      item_start[(longint'(4) << 32) | driven_items[4]] = driven_fill[4];
      driven_items[4]++;
      foreach (item[i]) driven_words[(longint'(4) << 32) | driven_fill[4]++] = item[i];
    end
    foreach (item[i]) begin
      @(posedge fit_clk);
      #1;
      rec_word = item[i];
      rec_valid = 1'b1;
      rec_ready = 1'b1;
      @(posedge fit_clk);
      #1;
      rec_valid = 1'b0;
      rec_ready = $urandom_range(0, 1);
      repeat ($urandom_range(0, link_rate)) @(posedge fit_clk);
    end
  endtask

  // Traffic on all five buses at once, the given number of items on each
  task automatic spy_traffic(input int items);
    fork
      for (int i = 0; i < items; i++) drive_link(0, $urandom_range(0, 4) != 0);
      for (int i = 0; i < items; i++) drive_link(1, $urandom_range(0, 4) != 0);
      for (int i = 0; i < items; i++) drive_link(2, $urandom_range(0, 4) != 0);
      for (int i = 0; i < items; i++) drive_link(3, $urandom_range(0, 4) != 0);
      for (int i = 0; i < items; i++) drive_record($urandom_range(0, 2));
    join
  endtask

  // Matches a source's received words from position on against the items driven from
  // from_item up to to_item, and moves position past the last match. Returns the items
  // found, the items missing between found ones beyond the prescale, and whether the found
  // ones are a whole number of prescales apart.
  task automatic match_stream(input int source, inout longint position, input int from_item, input int to_item,
                              input int prescale, output int found, output int missing, output bit spaced);
    int last = -1;
    found = 0;
    missing = 0;
    spaced = 1;
    for (int j = from_item; j < to_item; j++) begin
      int start = item_start[(longint'(source) << 32) | j];
      int length = item_length(source, driven_words[(longint'(source) << 32) | start]);
      bit same = 1;
      for (int w = 0; w < length; w++)
        if (!spy_words.exists((longint'(source) << 32) | (position + w)) ||
            spy_words[(longint'(source) << 32) | (position + w)] !== driven_words[(longint'(source) << 32) | (start + w)])
          same = 0;
      if (same) begin
        if (last >= 0 && (j - last) % prescale != 0) spaced = 0;
        if (last >= 0) missing += (j - last) / prescale - 1;
        last = j;
        found++;
        position += length;
      end
    end
  endtask

  // Main sequence
  task automatic run_main();
    int f, mark, log_start;
    logic [31:0] value;
    longint spy_start [5];
    int item_mark [5];
    int item_middle [5];
    int drops_before_host;

    for (int i = 0; i < 32; i++) phy_regs[i] = 16'(i * 16'h0101 + 16'h1000);
    default_options();

    // power-up: the PHY held in reset
    #200;
    check(phy_rst_n === 1'b0, "PHY reset asserted at configuration");
    ctrl_request = 0;
    fit_request = 0;
    #100;
    eth_request = 0;
    #2000;

    // spy items before any host: nothing is sent, and a full FIFO drops whole items
    spy_prescale = 16'h0001;
    link_rate = 0;
    for (int i = 0; i < 200; i++) drive_link(3, 1);
    link_rate = 20;
    #5000;
    check(cand_drops > 0 && spies_seen == 0,
          $sformatf("no host yet: no spy datagram, %0d candidates dropped when the FIFO filled", cand_drops));
    drops_before_host = cand_drops;
    spy_prescale = 16'h0000;

    // ARP
    build_arp(host1, OWN_IP);
    send_frame();
    count_rx_good++;
    next_arp(100_000.0, f);
    check(f >= 0, "ARP request answered");
    if (f >= 0) begin
      int s = out_start[f];
      check(out_dst_mac[f] === host1.mac && get32(s + 14) === 32'h0001_0800 && get32(s + 18) === 32'h0604_0002 &&
            {get16(s + 22), get32(s + 24)} === OWN_MAC && get32(s + 28) === OWN_IP &&
            {get16(s + 32), get32(s + 34)} === host1.mac && get32(s + 38) === host1.ip,
            "ARP reply fields");
    end
    count_arps++;
    build_arp(host1, 32'hC0A8_0165);
    send_frame();
    count_rx_good++;
    next_arp(30_000.0, f);
    check(f < 0, "ARP request for another address ignored");

    // the example of the register protocol
    spy_host_expected = host1;
    spy_host_known = 1;
    words = '{32'h5446_0001, 32'h0001_0000, 32'h0101_0003, 32'hCAFE_F00D};
    exchange(host1, "example request");
    count_rx_good++;
    count_requests++;
    check(want_reply.size() == 4 && want_reply[1] == 32'h0001_0000 && want_reply[2] == 32'h5446_4954 &&
          want_reply[3] == 32'h0101_0003, "model gives the documented example reply");

    // incrementing, fixed, empty and long commands
    words = '{32'h5446_0002, 32'h0004_0100, 32'h0340_0045};
    for (int i = 0; i < 64; i++) words.push_back($urandom());
    words.push_back(32'h0203_0045);
    words.push_back(32'h0000_0200);
    words.push_back(32'h0103_0010);
    words.push_back(32'h1111_1111);
    words.push_back(32'h2222_2222);
    words.push_back(32'h3333_3333);
    words.push_back(32'h0003_000F);
    exchange(host1, "incrementing, fixed and empty commands");
    count_rx_good++;
    count_requests++;

    // processing stops at an illegal command, at missing write data and at the reply limit
    words = '{32'h5446_0003, 32'h0001_0003, 32'h0401_0003, 32'h0001_0000};
    exchange(host1, "illegal command stops the request");
    words = '{32'h5446_0004, 32'h0001_0003, 32'h0103_0020, 32'h1, 32'h2};
    exchange(host1, "write without all its data stops the request");
    words = '{32'h5446_0005, 32'h00FF_1000, 32'h006E_2000, 32'h0001_0000};
    exchange(host1, "reply of exactly 1,472 bytes");
    words = '{32'h5446_0006, 32'h00FF_1000, 32'h006F_2000, 32'h0001_0000};
    exchange(host1, "reply past 1,472 bytes stops");
    count_rx_good += 4;
    count_requests += 4;

    // no reply: bad magic, other address, other port, bad header checksum, options, fragments
    words = '{32'h5447_0007, 32'h0101_0003, 32'h0BAD_0BAD};
    exchange(host1, "bad magic", 0);
    count_rx_good++;
    words = '{32'h5446_0008, 32'h0101_0003, 32'h0BAD_0BAD};
    opt_dst_ip = 32'hC0A8_0165;
    exchange(host1, "request to another IP address", 0);
    default_options();
    opt_dst_port = 16'h7A02;
    exchange(host1, "request to another port", 0);
    default_options();
    opt_bad_sum = 1;
    exchange(host1, "bad IP header checksum", 0);
    default_options();
    opt_ip_option = 1;
    exchange(host1, "IP options", 0);
    default_options();
    opt_fragment = 16'h2000;
    exchange(host1, "first fragment", 0);
    opt_fragment = 16'h0010;
    exchange(host1, "later fragment", 0);
    default_options();
    opt_dst_mac = 48'h02_54_46_00_00_02;
    exchange(host1, "frame for another MAC address", 0);
    default_options();
    opt_trim = 2;
    words = '{32'h5446_0008};
    exchange(host1, "datagram that ends inside its first word", 0);
    count_rx_good += 7;
    default_options();

    // a UDP length past the frame's end: the commands before that point run
    opt_trim = -4;
    words = '{32'h5446_000D, 32'h0001_0003, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0102_0010,
              32'h0000_0011};
    log_start = log_addr.size();
    send_request(host1);
    next_reply(200_000.0, f);
    check(f >= 0 && get32(out_start[f] + 42) === 32'h5446_000D && get32(out_start[f] + 46) === 32'h0001_0003 &&
          get32(out_start[f] + 50) === slave_value(16'h0003),
          "UDP length past the frame: reply with the commands before its end");
    check(log_addr.size() == log_start + 2 && log_addr[log_start] === 16'h0003 && log_addr[log_start + 1] === 16'h0010 &&
          log_we[log_start + 1] && log_data[log_start + 1] === 32'h0000_0011,
          "UDP length past the frame: accesses stop at the frame's end");
    count_rx_good++;
    count_requests++;
    default_options();

    // accepted: broadcast MAC, any UDP checksum, and padding that looks like commands
    opt_dst_mac = 48'hFFFF_FFFF_FFFF;
    opt_udp_sum = 16'hBEEF;
    words = '{32'h5446_0009, 32'h0001_0003};
    exchange(host1, "broadcast frame with a UDP checksum");
    default_options();
    opt_pad_to = 60;
    words = '{32'h5446_000A, 32'h0001_0003};
    exchange(host1, "minimum frame with padding");
    count_rx_good += 2;
    count_requests += 2;
    default_options();

    // frames the MAC drops
    words = '{32'h5446_000B, 32'h0101_0003, 32'h0BAD_0BAD};
    model_request();
    log_start = log_addr.size();
    build_udp(host1);
    send_frame(-1, 1);
    build_udp(host1);
    send_frame(30);
    frame.delete();
    put_mac(OWN_MAC);
    put_mac(host1.mac);
    put16(16'h0800);
    repeat (45) frame.push_back(8'h00);
    send_frame();
    frame.delete();
    put_mac(OWN_MAC);
    put_mac(host1.mac);
    put16(16'h88B5);
    repeat (1519 - 14) frame.push_back(8'h00);
    send_frame();
    frame.delete();
    put_mac(OWN_MAC);
    put_mac(host1.mac);
    put16(16'h88B5);
    repeat (1518 - 14) frame.push_back(8'h00);
    send_frame();
    next_reply(60_000.0, f);
    check(f < 0 && log_addr.size() == log_start, "bad FCS, RX_ER, short and long frames: no reply and no access");
    count_rx_bad += 4;
    count_rx_good += 1;

    // Ethernet registers, answered in the port
    log_start = log_addr.size();
    words = '{32'h5446_000C, 32'h0003_E000, 32'h0001_E005, 32'h0001_E0FF};
    send_request(host1);
    next_reply(200_000.0, f);
    check(f >= 0 && get32(out_start[f] + 50) === OWN_IP && get32(out_start[f] + 54) === 32'h0000_0254 &&
          get32(out_start[f] + 58) === 32'h4600_0001, "ETH_IP, ETH_MAC_HI and ETH_MAC_LO");
    check(f >= 0 && get32(out_start[f] + 66) === 32'h0 && get32(out_start[f] + 74) === 32'h0,
          "unmapped Ethernet addresses read zero");
    check(log_addr.size() == log_start, "Ethernet registers never reach the register bus");
    count_rx_good++;
    count_requests++;

    // MDIO write and read
    local_write(host1, 16'hE004, {4'd0, 2'b01, 5'd5, 5'd18, 16'hBEEF});
    #40_000;
    local_read(host1, 16'hE004, value);
    check(value[31] === 1'b0 && mdio_frames == 1 && phy_addr_seen == 5'd5 && phy_reg_seen == 5'd18 &&
          phy_regs[18] === 16'hBEEF && mdio_errors == 0, "MDIO write frame reaches the PHY");
    local_write(host1, 16'hE004, {4'd0, 2'b10, 5'd7, 5'd3, 16'h0000});
    local_read(host1, 16'hE004, value);
    check(value[31] === 1'b1, "ETH_MDIO busy during a frame");
    #40_000;
    local_read(host1, 16'hE004, value);
    check(value === {16'h0000, phy_regs[3]} && phy_addr_seen == 5'd7 && phy_reg_seen == 5'd3,
          $sformatf("MDIO read returns the PHY's register (%h)", value));
    count_rx_good += 5;
    count_requests += 5;

    // two hosts, the first held by a slow access
    slow_addr = 16'h0077;
    slow_cycles = 2000;
    begin
      int f1, f2;
      words = '{32'h5446_0101, 32'h0001_0077, 32'h0001_0003};
      model_request();
      send_request(host1);
      words = '{32'h5446_0202, 32'h0001_0003};
      send_request(host2);
      next_reply(200_000.0, f1);
      next_reply(200_000.0, f2);
      check(f1 >= 0 && f2 >= 0 && get32(out_start[f1] + 42) === 32'h5446_0101 && get32(out_start[f2] + 42) === 32'h5446_0202,
            "two hosts answered in arrival order");
      check(f1 >= 0 && f2 >= 0 && out_dst_ip[f1] === host1.ip && out_dst_ip[f2] === host2.ip &&
            out_dst_port[f1] === host1.port && out_dst_port[f2] === host2.port, "each reply goes to its own host");
    end
    slow_addr = -1;
    spy_host_expected = host2;
    count_rx_good += 2;
    count_requests += 2;

    // spy stream to the most recent host, every Nth item of each source
    #20_000;
    begin
      longint position = 0;
      int found, missing;
      bit spaced;
      match_stream(3, position, 0, driven_items[3], 1, found, missing, spaced);
      check(found + drops_before_host == driven_items[3] && position == spy_next[3],
            $sformatf("link 3 before any host: %0d whole items sent once a host was named, %0d dropped and counted",
                      found, drops_before_host));
    end
    foreach (spy_start[s]) begin
      spy_start[s] = spy_next[s];
      item_mark[s] = driven_items[s];
    end
    mark = cand_drops;
    link_rate = 60;
    spy_prescale = 16'h0301;
    spy_traffic(150);
    foreach (item_middle[s]) item_middle[s] = driven_items[s];
    spy_prescale = 16'h0203;
    spy_traffic(150);
    link_rate = 20;
    #100_000;
    for (int s = 0; s < 5; s++) begin
      int found1, missing1, found2, missing2;
      bit spaced1, spaced2;
      longint position = spy_start[s];
      match_stream(s, position, item_mark[s], item_middle[s], s == 4 ? 3 : 1, found1, missing1, spaced1);
      match_stream(s, position, item_middle[s], driven_items[s], s == 4 ? 2 : 3, found2, missing2, spaced2);
      check(found1 > 0 && found2 > 0 && missing1 == 0 && missing2 == 0 && spaced1 && spaced2 && position == spy_next[s],
            $sformatf("spy source %0d: %0d and %0d whole items at the two prescales, nothing else", s, found1, found2));
    end
    check(spy_wrong_host == 0, "every spy datagram goes to the most recent host");
    check(cand_drops == mark && result_drops == 0, "no spy item dropped while the stream drains");
    check(flagged_seen == flagged_sent && tracks_seen == tracks_sent,
          $sformatf("flagged and track pulses count every record (%0d, %0d)", flagged_seen, tracks_seen));

    // a prescale of zero turns every source off
    begin
      longint total = 0;
      foreach (spy_next[s]) total += spy_next[s];
      mark = spies_seen;
      spy_prescale = 16'h0000;
      fork
        for (int i = 0; i < 20; i++) drive_link(0, 1);
        for (int i = 0; i < 20; i++) drive_record(i % 2);
      join
      #50_000;
      foreach (spy_next[s]) total -= spy_next[s];
      check(spies_seen == mark && total == 0, "SPY_PRESCALE of zero: no spy datagram");
      check(flagged_seen == flagged_sent && tracks_seen == tracks_sent, "record pulses count with the spy off");
    end

    // receive FIFO overflow behind a slow access
    slow_addr = 16'h0078;
    slow_cycles = 20_000;
    begin
      int replies = 0;
      logic [31:0] overflows;
      words = '{32'h5446_0300, 32'h0001_0078};
      send_request(host1);
      for (int i = 1; i <= 8; i++) begin
        words = '{{16'h5446, 16'(16'h0300 + i)}, 32'h0001_0003};
        opt_pad_to = 1000;
        opt_pad_word = 32'h0;
        send_request(host1);
      end
      default_options();
      for (int i = 0; i < 9; i++) begin
        next_reply(i == 0 ? 600_000.0 : 100_000.0, f);
        if (f >= 0) replies++;
      end
      slow_addr = -1;
      local_read(host1, 16'hE00A, overflows);
      check(overflows > 0 && replies + int'(overflows) == 9,
            $sformatf("receive FIFO overflow: %0d answered, %0d counted in RX_OVERFLOW", replies, overflows));
      count_rx_good += replies + 1;
      count_requests += replies + 1;
    end

    // port counters against the bench's own count
    begin
      logic [31:0] c [7];
      words = '{32'h5446_0400, 32'h0007_E008};
      send_request(host1);
      next_reply(200_000.0, f);
      count_rx_good++;
      count_requests++;
      for (int i = 0; i < 7; i++) c[i] = (f >= 0) ? get32(out_start[f] + 50 + 4 * i) : 'x;
      check(c[0] == count_rx_good, $sformatf("RX_GOOD %0d, frames kept %0d", c[0], count_rx_good));
      check(c[1] == count_rx_bad, $sformatf("RX_BAD %0d, bad frames %0d", c[1], count_rx_bad));
      check(c[3] == out_count - 1, $sformatf("TX_FRAMES %0d, frames seen before the reply %0d", c[3], out_count - 1));
      check(c[4] == spies_seen, $sformatf("SPY_PACKETS %0d, datagrams seen %0d", c[4], spies_seen));
      check(c[5] == count_requests - 1, $sformatf("REQUESTS %0d, answered before this one %0d (replies seen %0d)", c[5],
                                                  count_requests - 1, replies_seen - 1));
      check(c[6] == count_arps, $sformatf("ARP_REPLIES %0d, %0d sent", c[6], count_arps));
    end

    // PHY reset: out of reset 10 ms after configuration, and held by ETH_PHY[0]
    while ($realtime < 10.1e6) #10_000;
    check(phy_rst_n === 1'b1, "PHY reset released 10 ms after configuration");
    local_write(host1, 16'hE003, 32'h1);
    local_read(host1, 16'hE003, value);
    check(value === 32'h3 && phy_rst_n === 1'b0, "ETH_PHY[0] holds the PHY in reset");

    // a new IP address: the reply to its write already comes from it
    words = '{32'h5446_0500, 32'h0101_E000, 32'hC0A8_0132};
    send_request(host1);
    image_ip = 32'hC0A8_0132;
    next_reply(200_000.0, f);
    check(f >= 0 && out_src_ip[f] === 32'hC0A8_0132, "reply to the ETH_IP write leaves from the new address");
    default_options();
    words = '{32'h5446_0501, 32'h0001_0003};
    exchange(host1, "request to the new address");
    opt_dst_ip = OWN_IP;
    exchange(host1, "request to the old address", 0);
    default_options();
    build_arp(host1, 32'hC0A8_0132);
    send_frame();
    next_arp(100_000.0, f);
    check(f >= 0, "ARP for the new address answered");

    // Ethernet reset in mid-traffic
    begin
      longint position_before;
      spy_prescale = 16'h0001;
      position_before = spy_next[1];
      fork
        for (int i = 0; i < 60; i++) drive_link(1, 1);
        begin
          #3000;
          eth_request = 1;
          #1000;
          words = '{32'h5446_0600, 32'h0001_0003};
          log_start = log_addr.size();
          send_request(host1);
          wait_sent();
          #1000;
          eth_request = 0;
        end
      join
      next_reply(60_000.0, f);
      check(f < 0 && log_addr.size() == log_start, "request during an Ethernet reset gets no reply and no access");
      mark = spies_seen;
      #50_000;
      check(spies_seen == mark, "no spy datagram after the reset until a request names a host");
      local_read(host1, 16'hE003, value);
      check(value === 32'h0 && phy_rst_n === 1'b1, "Ethernet reset clears ETH_PHY[0] and leaves the PHY pin");
      local_read(host1, 16'hE008, value);
      check(value === 32'd2, $sformatf("Ethernet reset clears the counters (RX_GOOD %0d after two requests)", value));
      local_read(host1, 16'hE000, value);
      check(value === 32'hC0A8_0132, "Ethernet reset keeps the IP address");
      #100_000;
      check(spies_seen > mark && spy_next[1] > position_before && spy_gap[1] <= 256,
            $sformatf("spy stream resumes after the reset, %0d words lost", spy_gap[1]));
      spy_prescale = 16'h0000;
    end

    // whole run
    check(tx_errors == 0 && gap_errors == 0 && format_errors == 0,
          $sformatf("output frames: %0d TX_ER, %0d short gaps, %0d format errors", tx_errors, gap_errors, format_errors));
    check(bus_errors == 0, $sformatf("register bus protocol: %0d errors", bus_errors));
    check(spy_errors == 0, $sformatf("spy datagrams: %0d errors", spy_errors));
  endtask

  // An Ethernet reset while a register access is open on the control side, then a new
  // request once the reset has ended
  task automatic run_reset_access();
    int f, log_start;
    default_options();
    #200;
    ctrl_request = 0;
    fit_request = 0;
    #100;
    eth_request = 0;
    #2000;
    spy_host_expected = host1;
    spy_host_known = 1;
    slave_regs[3] = 32'h1357_2468;
    slow_addr = 16'h0032;
    slow_cycles = 1500;
    words = '{32'h5446_0001, 32'h0101_0032, 32'h0000_0042};
    send_request(host1);
    wait_sent();
    #5000;
    eth_request = 1;
    #2000;
    eth_request = 0;
    #2000;
    words = '{32'h5446_0002, 32'h0001_0003};
    model_request();
    log_start = log_addr.size();
    send_request(host1);
    next_reply(200_000.0, f);
    check(f >= 0, "request after the reset answered");
    if (f >= 0) check_reply(f, host1, "request after the reset");
    check(log_addr.size() == log_start + 1 && log_addr[log_start] === 16'h0003,
          "the new request's read reaches the register bus");
    check(bus_errors == 0, $sformatf("register bus protocol: %0d errors", bus_errors));
  endtask

  // A frame that starts in the first receive cycle after the Ethernet reset
  task automatic run_reset_first();
    int f;
    default_options();
    #200;
    ctrl_request = 0;
    fit_request = 0;
    #100;
    eth_request = 0;
    #5000;
    eth_request = 1;
    #1000;
    words = '{32'h5446_0003, 32'h0001_0000};
    model_request();
    build_udp(host1);
    @(posedge eth_rx_clk);
    send_frame(-1, 0, 7);
    repeat (2) @(posedge eth_rx_clk);
    eth_request = 0;
    begin
      int offset = 0;
      while (eth_rx_rst) begin
        @(posedge eth_rx_clk);
        #0.1;
      end
      while (!gmii_rx_dv && offset < 10) begin
        @(posedge eth_rx_clk);
        #0.1;
        offset++;
      end
      check(offset == 0, $sformatf("preamble reaches the receive MAC %0d cycles after its reset ends", offset));
    end
    spy_host_known = 1;
    spy_host_expected = host1;
    next_reply(200_000.0, f);
    check(f >= 0, "frame starting in the first cycle after the reset answered");
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("verbose=%d", verbose));
    if (test_case == "main") run_main();
    else if (test_case == "reset_access") run_reset_access();
    else if (test_case == "reset_first") run_reset_first();
    else fail($sformatf("unknown case %s", test_case));
    finish_test();
  end

  initial begin
    #40.0e6;
    fail("time limit");
    finish_test();
  end

endmodule
