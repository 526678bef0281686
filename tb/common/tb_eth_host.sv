// RGMII host for the top-level bench: register requests over UDP and the spy stream
`timescale 1ns/1fs
module tb_eth_host import tb_pkg::*; (
  input  logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl
);

  localparam logic [47:0] IMAGE_MAC = 48'h02_54_46_00_00_01;
  localparam logic [31:0] IMAGE_IP = 32'hC0A8_0164;
  localparam logic [15:0] REG_PORT = 16'h7A00;
  localparam logic [15:0] SPY_PORT = 16'h7A01;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP = 32'hC0A8_010A;
  localparam logic [15:0] HOST_PORT = 16'd5000;

  // Receive side of the image: {dv, byte} a symbol, low nibble ahead of the
  // rising RXC and high nibble ahead of the falling one
  logic [8:0] rx_symbols [$];
  bit         rx_busy = 0;

  initial begin
    rxd = '0;
    rx_ctl = 1'b0;
    forever begin
      logic [8:0] symbol;
      @(negedge rxc);
      #2.0;
      if (rx_symbols.size() > 0) begin
        symbol = rx_symbols.pop_front();
        rx_busy = 1;
      end else begin
        symbol = '0;
        rx_busy = 0;
      end
      rxd = symbol[3:0];
      rx_ctl = symbol[8];
      @(posedge rxc);
      #2.0;
      rxd = symbol[7:4];
      rx_ctl = symbol[8];
    end
  end

  // Request frame: Ethernet, IPv4 and UDP headers, payload words, FCS
  logic [7:0] frame [$];

  task automatic put16(input logic [15:0] v);
    frame.push_back(v[15:8]);
    frame.push_back(v[7:0]);
  endtask

  task automatic put32(input logic [31:0] v);
    put16(v[31:16]);
    put16(v[15:0]);
  endtask

  task automatic send_udp(input logic [31:0] words [$]);
    logic [31:0] sum = 0;
    logic [31:0] crc = 32'hFFFF_FFFF;
    int payload_bytes = 4 * words.size();
    frame.delete();
    for (int i = 5; i >= 0; i--) frame.push_back(IMAGE_MAC[8 * i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8 * i +: 8]);
    put16(16'h0800);
    put16(16'h4500);
    put16(16'(20 + 8 + payload_bytes));
    put16(16'h1234);
    put16(16'h4000);
    put16(16'h4011);
    put16(16'h0000);
    put32(HOST_IP);
    put32(IMAGE_IP);
    for (int i = 14; i < 34; i += 2) sum += {frame[i], frame[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];
    put16(HOST_PORT);
    put16(REG_PORT);
    put16(16'(8 + payload_bytes));
    put16(16'h0000);
    foreach (words[i]) put32(words[i]);
    while (frame.size() < 60) frame.push_back(8'h00);

    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    repeat (7) rx_symbols.push_back({1'b1, 8'h55});
    rx_symbols.push_back({1'b1, 8'hD5});
    foreach (frame[i]) rx_symbols.push_back({1'b1, frame[i]});
    for (int b = 0; b < 4; b++) rx_symbols.push_back({1'b1, crc[8 * b +: 8]});
    repeat (12) rx_symbols.push_back(9'h000);
  endtask

  // Transmit side of the image: the low nibble and TX_EN on the rising TXC,
  // the high nibble on the falling one
  int         frames_seen = 0;
  int         frame_errors = 0;
  logic [3:0] low_nibble;
  logic       enable_rise;
  bit         in_frame = 0;
  logic [7:0] current [$];

  task automatic frame_error(input string what);
    frame_errors++;
    if (frame_errors <= 8) $display("[%0t] Ethernet frame %0d from the image: %s", $realtime, frames_seen, what);
  endtask

  always @(posedge txc) begin
    low_nibble = txd;
    enable_rise = tx_ctl;
  end

  always @(negedge txc) begin
    if (enable_rise === 1'b1) begin
      in_frame = 1;
      current.push_back({txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 0;
      close_frame();
    end
  end

  // Replies by sequence number, payload words after the first
  logic [31:0] replies [int][$];

  logic [7:0] f [$];

  function automatic logic [15:0] get16(input int at);
    return {f[at], f[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input int at);
    return {get16(at), get16(at + 2)};
  endfunction

  task automatic close_frame();
    logic [31:0] crc = 32'hFFFF_FFFF;
    int n = current.size();
    frames_seen++;
    if (n < 8 + 64 || current[7] !== 8'hD5) begin
      frame_error($sformatf("%0d bytes or no start delimiter", n));
      current.delete();
      return;
    end
    for (int i = 8; i < n; i++) crc = crc32_byte(crc, current[i]);
    if (crc !== 32'hDEBB_20E3) frame_error("bad FCS");
    f.delete();
    for (int i = 8; i < n - 4; i++) f.push_back(current[i]);
    current.delete();
    if (get16(12) != 16'h0800) return;
    if (f[23] !== 8'd17) begin
      frame_error("not UDP");
      return;
    end
    if (get16(34) == REG_PORT) begin
      logic [31:0] words [$];
      int length = int'(get16(38)) - 8;
      for (int i = 0; i < length / 4; i++) words.push_back(get32(42 + 4 * i));
      if (words.size() > 0 && words[0][31:16] == 16'h5446) replies[int'(words[0][15:0])] = words;
      else frame_error("reply without the magic");
    end else if (get16(34) == SPY_PORT) begin
      take_spy();
    end else begin
      frame_error($sformatf("UDP source port %h", get16(34)));
    end
  endtask

  // Register access
  logic [15:0] sequence_number = 16'h0100;

  task automatic request(input logic [31:0] words [$], output logic [31:0] reply [$]);
    realtime t0 = $realtime;
    int key = int'(words[0][15:0]);
    send_udp(words);
    while (!replies.exists(key) && $realtime - t0 < 500.0e3) #200;
    check(replies.exists(key), $sformatf("register request %h answered", words[0]));
    reply.delete();
    if (replies.exists(key)) reply = replies[key];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] reply [$];
    sequence_number++;
    request('{{16'h5446, sequence_number}, {8'h01, 8'd1, address}, value}, reply);
  endtask

  task automatic read_registers(input logic [15:0] address, input int count, output logic [31:0] values [$]);
    logic [31:0] reply [$];
    sequence_number++;
    request('{{16'h5446, sequence_number}, {8'h00, 8'(count), address}}, reply);
    values.delete();
    if (reply.size() == 2 + count)
      for (int i = 0; i < count; i++) values.push_back(reply[2 + i]);
    check(values.size() == count, $sformatf("read of %0d registers from %h returned them", count, address));
  endtask

  // Spy stream. Each source's words are parsed into items in stream order.
  // After a gap in positions the packet's first-item field finds the next
  // item boundary.
  int          spy_packets = 0;
  int          spy_errors = 0;
  longint      spy_next [5] = '{default: -1};
  longint      spy_gap_words [5] = '{default: 0};
  int          item_left [5] = '{default: 0};
  int          items [5] = '{default: 0};
  int          items_cut [5] = '{default: 0};
  realtime     spy_last_time = 0.0;

  task automatic spy_error(input string what);
    spy_errors++;
    if (spy_errors <= 8) $display("[%0t] spy packet %0d: %s", $realtime, spy_packets, what);
  endtask

  function automatic int item_length(input int source, input logic [35:0] w);
    if (source == 4) return w[35:34] == 2'b01 ? 4 : 2;
    return 1 + int'(w[29:28]) + int'(w[33:30]);
  endfunction

  task automatic take_spy();
    int p = 42;
    int payload = int'(get16(38)) - 8;
    int source = int'(f[p + 2]);
    longint position = longint'(get32(p + 4));
    logic [15:0] first = get16(p + 8);
    int count = int'(get16(p + 10));
    int skip;
    int starts = 16'hFFFF;
    spy_packets++;
    spy_last_time = $realtime;
    if (get16(p) !== 16'h5453 || source > 4 || f[p + 3] !== 8'h00) begin
      spy_error("magic or source");
      return;
    end
    if (count < 1 || count > 256 || payload != 12 + 5 * count) begin
      spy_error($sformatf("%0d words in %0d bytes", count, payload));
      return;
    end

    // A gap cuts the item in progress
    skip = 0;
    if (spy_next[source] >= 0 && position != spy_next[source]) begin
      spy_gap_words[source] += position - spy_next[source];
      if (item_left[source] > 0) items_cut[source]++;
      item_left[source] = 0;
      skip = (first == 16'hFFFF) ? count : int'(first);
    end else if (spy_next[source] < 0 && first != 16'h0000) begin
      skip = (first == 16'hFFFF) ? count : int'(first);
    end

    for (int w = 0; w < count; w++) begin
      logic [35:0] value;
      int b = p + 12 + 5 * w;
      if (f[b][7:4] !== 4'h0) spy_error("high nibble of a word's first byte");
      value = {f[b][3:0], get32(b + 1)};
      if (w < skip) continue;
      if (item_left[source] == 0) begin
        if (starts == 16'hFFFF) starts = w;
        if (source < 4 && value[35:34] != 2'b00) spy_error($sformatf("source %0d item header %h", source, value));
        item_left[source] = item_length(source, value);
      end
      item_left[source]--;
      if (item_left[source] == 0) items[source]++;
    end
    if (starts != int'(first))
      spy_error($sformatf("source %0d: first item at word %0d, header says %0d", source, starts, first));
    spy_next[source] = position + count;
  endtask

endmodule
