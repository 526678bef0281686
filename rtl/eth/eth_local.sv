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

  // counters
  logic [2:0]  rx_seen;
  logic [2:0]  rx_last;
  logic [6:0]  events;
  logic [31:0] counts [7];

  ctrl_sync #(.WIDTH(3)) u_rx_sync (
    .clk (clk),
    .d   ({rx_overflow_toggle, rx_bad_toggle, rx_good_toggle}),
    .q   (rx_seen)
  );

  assign events = {arp_pulse, request_pulse, spy_packet_pulse, tx_frame_pulse, rx_seen ^ rx_last};

  always_ff @(posedge clk) begin
    rx_last <= rx_seen;
    for (int c = 0; c < 7; c++)
      if (rst)
        counts[c] <= '0;
      else if (events[c])
        counts[c] <= counts[c] + 1'b1;
  end

  // Requests are registered first, and an MDIO start once more, so the address decode never
  // reaches the MDIO shifter in the same cycle. The acknowledge follows a cycle later.
  logic        req;
  logic        we;
  logic [7:0]  addr;
  logic [31:0] wdata;

  logic        mdio_start;

  always_ff @(posedge clk) begin
    req        <= bus_req && !rst;
    we         <= bus_we;
    addr       <= bus_addr;
    wdata      <= bus_wdata;
    mdio_start <= req && we && addr == A_MDIO && !rst;
  end

  // MDIO, MDC at clk / 64; our bits change on the falling edge, the PHY's are taken on the rising
  logic [5:0]  divider;
  logic [6:0]  bit_count;
  logic [63:0] shift;
  logic        reading;
  logic [15:0] read_data;
  logic        mdio_busy;
  logic        mdio_seen;

  ctrl_sync u_mdio_sync (.clk(clk), .d(mdio_in), .q(mdio_seen));

  always_ff @(posedge clk) begin
    if (rst) begin
      mdio_busy <= 1'b0;
      mdc       <= 1'b0;
      mdio_oe   <= 1'b0;
      mdio_out  <= 1'b1;
      divider   <= '0;
    end else if (mdio_busy) begin
      divider <= divider + 1'b1;
      if (divider == 6'd31) begin
        mdc <= 1'b1;
        if (reading && bit_count < 7'd16)
          read_data <= {read_data[14:0], mdio_seen};
      end else if (divider == 6'd63) begin
        mdc <= 1'b0;
        if (bit_count == 0) begin
          mdio_busy <= 1'b0;
          mdio_oe   <= 1'b0;
        end else begin
          mdio_out  <= shift[63];
          mdio_oe   <= !(reading && bit_count <= 7'd18);
          shift     <= {shift[62:0], 1'b1};
          bit_count <= bit_count - 1'b1;
        end
      end
    end else if (mdio_start) begin
      mdio_busy <= 1'b1;
      reading   <= wdata[27:26] == 2'b10;
      shift     <= {32'hFFFF_FFFF, 2'b01, wdata[27:16], 2'b10, wdata[15:0]};
      bit_count <= 7'd64;
      divider   <= '0;
    end
  end

  // The IP address takes IP_ADDR at configuration and no reset clears it, so the host can
  // still reach the port at the address it gave after resetting the port alone.
  logic [31:0] own_ip = IP_ADDR;

  assign ip_addr = own_ip;

  always_ff @(posedge clk) begin
    bus_ack <= req;
    if (rst) begin
      phy_hold <= 1'b0;
    end else if (req) begin
      if (we) begin
        case (addr)
          A_IP:        own_ip <= wdata;
          A_PHY_RESET: phy_hold <= wdata[0];
          default: ;
        endcase
      end
      case (addr)
        A_IP:        bus_rdata <= own_ip;
        A_MAC_HI:    bus_rdata <= {16'd0, MAC_ADDR[47:32]};
        A_MAC_LO:    bus_rdata <= MAC_ADDR[31:0];
        A_PHY_RESET: bus_rdata <= {30'd0, !phy_rst_n, phy_hold};
        A_MDIO:      bus_rdata <= {mdio_busy, 15'd0, read_data};
        default:
          if (addr >= A_COUNT_BASE && addr < A_COUNT_BASE + 8'd7)
            bus_rdata <= counts[3'(addr - A_COUNT_BASE)];
          else
            bus_rdata <= '0;
      endcase
    end
  end

endmodule
