// Ethernet-side registers at 0xE000 and up: addresses, PHY reset, MDIO and port counters
module eth_local #(
  parameter logic [47:0] MAC_ADDR = 48'h02_00_00_00_00_01,
  parameter logic [31:0] IP_ADDR  = 32'hC0A8_0164,
  parameter int          PHY_RESET_CYCLES = 1_250_000    // 10 ms at 125 MHz
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_req,
  input  logic        bus_we,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  output logic [31:0] ip_addr,
  output logic        phy_rst_n,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,

  // count events; the receive ones are levels that toggle in eth_rx_clk
  input  logic        rx_good_toggle,
  input  logic        rx_bad_toggle,
  input  logic        rx_overflow_toggle,
  input  logic        tx_frame_pulse,
  input  logic        spy_packet_pulse,
  input  logic        request_pulse,
  input  logic        arp_pulse
);

  localparam logic [7:0] A_IP         = 8'h00;
  localparam logic [7:0] A_MAC_HI     = 8'h01;
  localparam logic [7:0] A_MAC_LO     = 8'h02;
  localparam logic [7:0] A_PHY_RESET  = 8'h03;
  localparam logic [7:0] A_MDIO       = 8'h04;
  localparam logic [7:0] A_COUNT_BASE = 8'h08;   // seven counters

  localparam int RW = $clog2(PHY_RESET_CYCLES + 1);

  // The PHY is held in reset for 10 ms after configuration. That timer is not cleared by
  // an Ethernet reset, so a reset of this domain alone leaves the PHY and its link up.
  logic [RW-1:0] boot_count = '0;
  logic          boot_done = 1'b0;
  logic          phy_hold;

  always_ff @(posedge clk)
    if (!boot_done) begin
      boot_count <= boot_count + 1'b1;
      boot_done  <= boot_count == RW'(PHY_RESET_CYCLES - 1);
    end

  assign phy_rst_n = boot_done && !phy_hold;

  // The request strobe is registered first, and an MDIO start once more, so the address
  // decode never reaches the MDIO shifter in the same cycle. The acknowledge follows a cycle
  // later. The master holds we, addr and wdata until the acknowledge, so they are used as
  // they come.
  logic        req = 1'b0;
  logic        mdio_start;
  logic        count_read;

  always_ff @(posedge clk) begin
    req        <= bus_req && !rst;
    count_read <= bus_addr[7:3] == A_COUNT_BASE[7:3] && bus_addr[2:0] != 3'd7;
    mdio_start <= req && bus_we && bus_addr == A_MDIO && !rst;
  end

  // Counters. The totals sit in LUT RAM, and each event sets a pending bit.
  // One entry a cycle is visited, in turn or at the address of a bus
  // request, and its pending bit is added, so a read gets the same total as
  // a counter in flops would. A round takes at most sixteen cycles, because
  // requests come at most every other cycle, and a counter's events are a
  // frame apart at the least, so no event is lost. A reset marks every entry
  // fresh, which counts as zero.
  logic [2:0]  rx_seen;
  logic [2:0]  rx_last;
  logic [7:0]  events;
  logic [7:0]  pending = '0;
  logic [7:0]  fresh = '1;
  logic [2:0]  scan = '0;
  logic [2:0]  visit = '0;
  logic        visit_pending = 1'b0;
  logic        visit_fresh = 1'b1;
  logic [31:0] total_base;
  logic [31:0] total_next;

  // Entries 8 to 15 stay zero and are read in place of a fresh entry, which
  // keeps a gate out of the adder's path
  (* ram_style = "distributed" *) logic [31:0] totals [16];

  initial
    for (int i = 8; i < 16; i++)
      totals[i] = '0;

  ctrl_sync #(.WIDTH(3)) u_rx_sync (
    .clk (clk),
    .d   ({rx_overflow_toggle, rx_bad_toggle, rx_good_toggle}),
    .q   (rx_seen)
  );

  assign events = {1'b0, arp_pulse, request_pulse, spy_packet_pulse, tx_frame_pulse, rx_seen ^ rx_last};
  assign total_base = totals[{visit_fresh, visit}];
  assign total_next = total_base + 32'(visit_pending);

  // The next entry and its two flags are chosen a cycle ahead, so the RAM
  // address and the adder's inputs all come from flops
  always_ff @(posedge clk) begin
    logic [7:0] pending_next;
    logic [7:0] fresh_next;
    logic [2:0] scan_next;
    logic [2:0] visit_next;

    pending_next = (pending & ~(8'd1 << visit)) | events;
    fresh_next = fresh & ~(8'd1 << visit);
    scan_next = req ? scan : scan + 1'b1;
    visit_next = bus_req ? bus_addr[2:0] : scan_next;
    if (rst) begin
      pending_next = '0;
      fresh_next = '1;
      scan_next = '0;
      visit_next = '0;
    end

    rx_last <= rx_seen;
    totals[{1'b0, visit}] <= total_next;
    pending <= pending_next;
    fresh <= fresh_next;
    scan <= scan_next;
    visit <= visit_next;
    visit_pending <= pending_next[visit_next];
    visit_fresh <= fresh_next[visit_next];
  end

  // MDIO, MDC at clk / 64; our bits change on the falling edge, the PHY's are taken on the rising.
  // The 32 preamble ones are sent while bit_count is above 32, ahead of the shifted frame.
  logic [5:0]  divider;
  logic [6:0]  bit_count;
  logic [31:0] shift;
  logic        reading;
  logic [15:0] read_data;
  logic        mdio_busy;
  logic        mdio_seen;

  ctrl_sync u_mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_seen));

  // The edge and bit-count tests are registered a cycle ahead. The count and the divider only
  // move at an edge or a start, at least 31 cycles before the next edge, so the flags are
  // always up to date when an edge uses them.
  logic rise;
  logic fall;
  logic last_bit;
  logic turn_around;
  logic preamble;
  logic capture;

  always_ff @(posedge clk) begin
    rise        <= divider == 6'd30;
    fall        <= divider == 6'd62;
    last_bit    <= bit_count == 0;
    turn_around <= reading && bit_count <= 7'd18;
    preamble    <= bit_count > 7'd32;
    capture     <= reading && bit_count < 7'd16;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mdio_busy <= 1'b0;
      mdc       <= 1'b0;
      mdio_oe   <= 1'b0;
      mdio_out  <= 1'b1;
      divider   <= '0;
    end else if (mdio_busy) begin
      divider <= divider + 1'b1;
      if (rise) begin
        mdc <= 1'b1;
        if (capture)
          read_data <= {read_data[14:0], mdio_seen};
      end else if (fall) begin
        mdc <= 1'b0;
        if (last_bit) begin
          mdio_busy <= 1'b0;
          mdio_oe   <= 1'b0;
        end else begin
          mdio_oe   <= !turn_around;
          if (preamble) begin
            mdio_out <= 1'b1;
          end else begin
            mdio_out <= shift[31];
            shift    <= {shift[30:0], 1'b1};
          end
          bit_count <= bit_count - 1'b1;
        end
      end
    end else if (mdio_start) begin
      mdio_busy <= 1'b1;
      reading   <= bus_wdata[27:26] == 2'b10;
      shift     <= {2'b01, bus_wdata[27:16], 2'b10, bus_wdata[15:0]};
      bit_count <= 7'd64;
      divider   <= '0;
    end
  end

  // The IP address takes IP_ADDR at configuration and no reset clears it, so the host can
  // still reach the port at the address it gave after resetting the port alone.
  logic [31:0] own_ip = IP_ADDR;
  logic [31:0] reg_data;

  assign ip_addr = own_ip;

  always_ff @(posedge clk) begin
    bus_ack <= req;
    if (rst) begin
      phy_hold <= 1'b0;
    end else if (req) begin
      if (bus_we) begin
        case (bus_addr)
          A_IP:        own_ip <= bus_wdata;
          A_PHY_RESET: phy_hold <= bus_wdata[0];
          default: ;
        endcase
      end
      bus_rdata <= count_read ? total_next : reg_data;
    end
  end

  // The counter total comes last, straight from its adder
  always_comb begin
    case (bus_addr)
      A_IP:        reg_data = own_ip;
      A_MAC_HI:    reg_data = {16'd0, MAC_ADDR[47:32]};
      A_MAC_LO:    reg_data = MAC_ADDR[31:0];
      A_PHY_RESET: reg_data = {30'd0, !phy_rst_n, phy_hold};
      A_MDIO:      reg_data = {mdio_busy, 15'd0, read_data};
      default:     reg_data = '0;
    endcase
  end

endmodule
