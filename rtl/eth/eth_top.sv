// Ethernet port: receive MAC, register protocol, spy stream, transmit MAC, MDIO.
// For the top level: GMII-side byte ports from top_rgmii, resets already synchronized
// per domain, a register bus master in ctrl_clk, spy taps in fit_clk, MDIO as out/oe/in.
module eth_top import trkfit_pkg::*; #(
  parameter logic [47:0] MAC_ADDR = 48'h02_54_46_00_00_01,
  parameter logic [31:0] IP_ADDR  = 32'hC0A8_0164      // 192.168.1.100
) (
  // receive, eth_rx_clk
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic [7:0]  gmii_rxd,
  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,

  // transmit and protocol, eth_tx_clk
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,
  output logic        gmii_tx_er,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_rst_n,

  // register bus master, ctrl_clk
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  // spy taps and record counts, fit_clk
  input  logic        fit_clk,
  input  logic        fit_rst,
  input  logic [15:0] spy_prescale,     // [7:0] candidates, [15:8] results
  input  word_t       link_word  [N_LINKS],
  input  logic        link_valid [N_LINKS],
  input  logic        link_ready [N_LINKS],
  input  word_t       rec_word,
  input  logic        rec_valid,
  input  logic        rec_ready,
  output logic        flagged_pulse,
  output logic        track_pulse,
  output logic        cand_drop_pulse,
  output logic        result_drop_pulse
);

  localparam int SOURCES = N_LINKS + 1;

  // receive MAC into the receive FIFO
  logic        rx_write;
  logic [8:0]  rx_wdata;
  logic        rx_commit;
  logic        rx_rollback;
  logic [11:0] rx_free;
  logic        rx_good_toggle;
  logic        rx_bad_toggle;
  logic        rx_overflow_toggle;

  eth_rx_mac #(.MAC_ADDR(MAC_ADDR)) u_rx_mac (
    .clk             (eth_rx_clk),
    .rst             (eth_rx_rst),
    .rxd             (gmii_rxd),
    .rx_dv           (gmii_rx_dv),
    .rx_er           (gmii_rx_er),
    .fifo_write      (rx_write),
    .fifo_data       (rx_wdata),
    .fifo_commit     (rx_commit),
    .fifo_rollback   (rx_rollback),
    .fifo_free       (rx_free),
    .good_toggle     (rx_good_toggle),
    .bad_toggle      (rx_bad_toggle),
    .overflow_toggle (rx_overflow_toggle)
  );

  logic       rx_valid;
  logic [8:0] rx_rdata;
  logic       rx_ready;

  ctrl_async_fifo #(.WIDTH(9), .DEPTH_LOG2(11), .EARLY_FREE(1'b1)) u_rx_fifo (
    .wr_clk      (eth_rx_clk),
    .wr_rst      (eth_rx_rst),
    .wr_en       (rx_write),
    .wr_data     (rx_wdata),
    .wr_commit   (rx_commit),
    .wr_rollback (rx_rollback),
    .wr_free     (rx_free),
    .rd_clk      (eth_tx_clk),
    .rd_rst      (eth_tx_rst),
    .rd_ready    (rx_ready),
    .rd_valid    (rx_valid),
    .rd_data     (rx_rdata),
    .rd_avail    ()
  );

  // protocol
  logic [31:0] ip_addr;
  logic        bus_req;
  logic        bus_we;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        arp_done;
  logic        reply_valid;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [10:0] reply_length;
  logic [10:0] reply_addr;
  logic [7:0]  reply_byte;
  logic        reply_done;
  logic        spy_dest_valid;
  logic [47:0] spy_mac;
  logic [31:0] spy_ip;
  logic        request_pulse;

  eth_rx_proto u_proto (
    .clk            (eth_tx_clk),
    .rst            (eth_tx_rst),
    .ip_addr        (ip_addr),
    .rx_valid       (rx_valid),
    .rx_data        (rx_rdata),
    .rx_ready       (rx_ready),
    .bus_req        (bus_req),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .arp_valid      (arp_valid),
    .arp_mac        (arp_mac),
    .arp_ip         (arp_ip),
    .arp_done       (arp_done),
    .reply_valid    (reply_valid),
    .reply_mac      (reply_mac),
    .reply_ip       (reply_ip),
    .reply_port     (reply_port),
    .reply_length   (reply_length),
    .reply_addr     (reply_addr),
    .reply_byte     (reply_byte),
    .reply_done     (reply_done),
    .spy_dest_valid (spy_dest_valid),
    .spy_mac        (spy_mac),
    .spy_ip         (spy_ip),
    .request_pulse  (request_pulse)
  );

  // register bus: 0xE000 to 0xE0FF stay here, the rest crosses to ctrl_clk
  logic        local_space;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;

  // bus_addr settles at least a cycle before each request, so the decode can be a register
  always_ff @(posedge eth_tx_clk) local_space <= bus_addr[15:8] == 8'hE0;

  assign bus_ack     = local_ack || bridge_ack;
  assign bus_rdata   = local_ack ? local_rdata : bridge_rdata;

  eth_reg_bridge u_bridge (
    .eth_clk   (eth_tx_clk),
    .eth_rst   (eth_tx_rst),
    .req       (bus_req && !local_space),
    .we        (bus_we),
    .addr      (bus_addr),
    .wdata     (bus_wdata),
    .ack       (bridge_ack),
    .rdata     (bridge_rdata),
    .ctrl_clk  (ctrl_clk),
    .ctrl_rst  (ctrl_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  logic frame_pulse;
  logic spy_packet_pulse;

  eth_local #(.MAC_ADDR(MAC_ADDR), .IP_ADDR(IP_ADDR)) u_local (
    .clk                (eth_tx_clk),
    .rst                (eth_tx_rst),
    .bus_req            (bus_req && local_space),
    .bus_we             (bus_we),
    .bus_addr           (bus_addr[7:0]),
    .bus_wdata          (bus_wdata),
    .bus_ack            (local_ack),
    .bus_rdata          (local_rdata),
    .ip_addr            (ip_addr),
    .phy_rst_n          (phy_rst_n),
    .mdc                (mdc),
    .mdio_out           (mdio_out),
    .mdio_oe            (mdio_oe),
    .mdio_in            (mdio_in),
    .rx_good_toggle     (rx_good_toggle),
    .rx_bad_toggle      (rx_bad_toggle),
    .rx_overflow_toggle (rx_overflow_toggle),
    .tx_frame_pulse     (frame_pulse),
    .spy_packet_pulse   (spy_packet_pulse),
    .request_pulse      (request_pulse),
    .arp_pulse          (arp_done)
  );

  // spy taps, one FIFO per link and one for results
  logic [SOURCES-1:0]       drops;
  logic [SOURCES-1:0]       flagged;
  logic [SOURCES-1:0]       tracks;
  logic [SOURCES-1:0][9:0]  spy_avail;
  logic [SOURCES-1:0][35:0] spy_rdata;
  logic [SOURCES-1:0]       spy_pop;

  for (genvar source = 0; source < SOURCES; source++) begin : g_spy
    word_t      tap_word;
    logic       tap_take;
    logic       write;
    word_t      wdata;
    logic       commit;
    logic [9:0] free;
    logic [7:0] prescale;

    if (source < N_LINKS) begin : g_link
      assign tap_word = link_word[source];
      assign tap_take = link_valid[source] && link_ready[source];
      assign prescale = spy_prescale[7:0];
    end else begin : g_result
      assign tap_word = rec_word;
      assign tap_take = rec_valid && rec_ready;
      assign prescale = spy_prescale[15:8];
    end

    eth_spy_tap #(.RESULTS(source == N_LINKS)) u_tap (
      .clk           (fit_clk),
      .rst           (fit_rst),
      .prescale      (prescale),
      .word          (tap_word),
      .take          (tap_take),
      .fifo_write    (write),
      .fifo_data     (wdata),
      .fifo_commit   (commit),
      .fifo_free     (free),
      .drop_pulse    (drops[source]),
      .flagged_pulse (flagged[source]),
      .track_pulse   (tracks[source])
    );

    // The tap decides its write in the cycle of the write, so the free count must not
    // wait on it
    ctrl_async_fifo #(.WIDTH(36), .DEPTH_LOG2(9), .EARLY_FREE(1'b1)) u_fifo (
      .wr_clk      (fit_clk),
      .wr_rst      (fit_rst),
      .wr_en       (write),
      .wr_data     (wdata),
      .wr_commit   (commit),
      .wr_rollback (1'b0),
      .wr_free     (free),
      .rd_clk      (eth_tx_clk),
      .rd_rst      (eth_tx_rst),
      .rd_ready    (spy_pop[source]),
      .rd_valid    (),
      .rd_data     (spy_rdata[source]),
      .rd_avail    (spy_avail[source])
    );
  end

  always_ff @(posedge fit_clk) begin
    result_drop_pulse <= drops[N_LINKS];
    flagged_pulse     <= flagged[N_LINKS];
    track_pulse       <= tracks[N_LINKS];
  end

  // Spy candidate drops. The counter takes one pulse a cycle, so links that
  // drop in the same cycle wait in a count and go out one a cycle. The count
  // is as wide as the counter and never reset, so a backlog loses nothing.
  logic [N_LINKS-1:0] link_drops = '0;
  logic [31:0]        drops_waiting = '0;

  always_ff @(posedge fit_clk) begin
    logic [2:0] arriving;
    logic       sending;

    arriving = '0;
    for (int link = 0; link < N_LINKS; link++) arriving += 3'(link_drops[link]);
    sending = drops_waiting != 0 || arriving != 0;

    link_drops      <= drops[N_LINKS-1:0];
    drops_waiting   <= drops_waiting + 32'(arriving) - 32'(sending);
    cand_drop_pulse <= sending;
  end

  // transmit MAC
  eth_tx_mac #(.MAC_ADDR(MAC_ADDR), .SPY_SOURCES(SOURCES)) u_tx_mac (
    .clk            (eth_tx_clk),
    .rst            (eth_tx_rst),
    .ip_addr        (ip_addr),
    .txd            (gmii_txd),
    .tx_en          (gmii_tx_en),
    .tx_er          (gmii_tx_er),
    .arp_valid      (arp_valid),
    .arp_mac        (arp_mac),
    .arp_ip         (arp_ip),
    .arp_done       (arp_done),
    .reply_valid    (reply_valid),
    .reply_mac      (reply_mac),
    .reply_ip       (reply_ip),
    .reply_port     (reply_port),
    .reply_length   (reply_length),
    .reply_addr     (reply_addr),
    .reply_byte     (reply_byte),
    .reply_done     (reply_done),
    .spy_dest_valid (spy_dest_valid),
    .spy_mac        (spy_mac),
    .spy_ip         (spy_ip),
    .spy_avail      (spy_avail),
    .spy_word       (spy_rdata),
    .spy_pop        (spy_pop),
    .frame_pulse    (frame_pulse),
    .spy_pulse      (spy_packet_pulse)
  );

endmodule
