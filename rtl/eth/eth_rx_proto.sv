// Received frames in eth_tx_clk: ARP requests for our address and the UDP register protocol.
// The first 42 bytes of a frame are shifted in and checked as one ARP or IPv4/UDP header.
// A register request then runs command by command, each word crossing to the register bus,
// and its reply is written to the reply buffer and handed to the transmitter when complete.
module eth_rx_proto #(
  parameter logic [15:0] REG_PORT = 16'h7A00,
  parameter int          REPLY_MAX = 1472
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] ip_addr,

  // receive FIFO
  input  logic        rx_valid,
  input  logic [8:0]  rx_data,          // {last, byte}
  output logic        rx_ready,

  // register bus
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,

  // ARP reply
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,
  input  logic        arp_done,

  // register reply
  output logic        reply_valid,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [10:0] reply_length,
  input  logic [10:0] reply_addr,
  output logic [7:0]  reply_byte,
  input  logic        reply_done,

  // spy packets go to the last host that sent a request
  output logic        spy_dest_valid,
  output logic [47:0] spy_mac,
  output logic [31:0] spy_ip,

  output logic        request_pulse
);

  localparam logic [15:0] MAGIC = 16'h5446;

  typedef enum logic [3:0] {
    P_HEAD, P_CLASSIFY, P_DECIDE, P_DRAIN, P_WAIT_BUFFER, P_MAGIC, P_CMD, P_CHECK, P_ECHO,
    P_ACCESS, P_WDATA, P_BUS, P_RDATA, P_FINISH
  } state_t;

  state_t       state;
  logic [10:0]  pos;
  logic [335:0] head;
  logic [19:0]  ip_sum;
  logic         ended;
  logic [10:0]  payload_left;
  logic [10:0]  reply_used;
  logic [31:0]  command;
  logic [7:0]   remaining;
  logic [1:0]   byte_index;
  logic [31:0]  data;
  logic         byte_taken;
  logic         answering;
  logic         sum_add;
  logic [15:0]  sum_term;

  function automatic logic [7:0] head_byte(logic [335:0] h, int i);
    return h[8*(41 - i) +: 8];
  endfunction

  // header fields
  logic [15:0] eth_type;
  logic [15:0] ip_total;
  logic [15:0] udp_length;
  logic [16:0] ip_folded;
  logic        arp_request;
  logic        udp_request;

  assign eth_type   = {head_byte(head, 12), head_byte(head, 13)};
  assign ip_total   = {head_byte(head, 16), head_byte(head, 17)};
  assign udp_length = {head_byte(head, 38), head_byte(head, 39)};
  assign ip_folded  = 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);

  // the header checks are registered, one cycle before the decision
  logic arp_ok;
  logic udp_ok;

  always_ff @(posedge clk) begin
    arp_ok <= arp_request;
    udp_ok <= udp_request;
  end

  assign arp_request = eth_type == 16'h0806 && head[223:160] == 64'h0001_0800_0604_0001 &&
                       head[31:0] == ip_addr;

  assign udp_request = eth_type == 16'h0800 && head_byte(head, 14) == 8'h45 &&
                       head[173:160] == 14'd0 &&
                       head_byte(head, 23) == 8'd17 && head[95:64] == ip_addr &&
                       (ip_folded[15:0] + 16'(ip_folded[16])) == 16'hFFFF &&
                       {head_byte(head, 36), head_byte(head, 37)} == REG_PORT &&
                       udp_length >= 16'd8 && ip_total >= 16'd28 &&
                       udp_length <= ip_total - 16'd20 && ip_total <= 16'd1500;

  // command word
  logic       op_write;
  logic       op_fixed;
  logic       op_legal;
  logic [7:0] op_count;
  logic [11:0] need_in;
  logic [11:0] need_out;

  assign op_write = command[24];
  assign op_fixed = command[25];
  assign op_legal = command[31:26] == 6'd0;
  assign op_count = command[23:16];
  assign need_in  = op_write ? 12'({op_count, 2'b00}) : 12'd0;
  assign need_out = 12'd4 + (op_write ? 12'd0 : 12'({op_count, 2'b00}));

  // reply buffer
  logic [7:0]  reply_ram [2048];
  logic        reply_we;
  logic [7:0]  reply_wdata;

  // two read stages, the second one the block RAM's own output register
  logic [7:0] reply_q;

  always_ff @(posedge clk) begin
    if (reply_we)
      reply_ram[reply_used] <= reply_wdata;
    reply_q    <= reply_ram[reply_addr];
    reply_byte <= reply_q;
  end

  // byte consumption
  always_comb begin
    rx_ready = 1'b0;
    case (state)
      P_HEAD, P_DRAIN, P_MAGIC, P_CMD, P_WDATA: rx_ready = 1'b1;
      default: ;
    endcase
    if (state == P_DRAIN && ended)
      rx_ready = 1'b0;
    if ((state == P_MAGIC || state == P_CMD || state == P_WDATA) && (ended || payload_left == 0))
      rx_ready = 1'b0;
  end

  assign byte_taken = rx_valid && rx_ready;

  always_ff @(posedge clk) begin
    bus_req       <= 1'b0;
    reply_we      <= 1'b0;
    request_pulse <= 1'b0;

    if (arp_done)
      arp_valid <= 1'b0;
    if (reply_done)
      reply_valid <= 1'b0;

    if (rst) begin
      state          <= P_HEAD;
      pos            <= '0;
      ip_sum         <= '0;
      ended          <= 1'b0;
      answering      <= 1'b0;
      sum_add        <= 1'b0;
      arp_valid      <= 1'b0;
      reply_valid    <= 1'b0;
      spy_dest_valid <= 1'b0;
    end else begin
      if (reply_we)
        reply_used <= reply_used + 1'b1;

      // header checksum a cycle behind the bytes, which come straight from block RAM
      if (sum_add) begin
        ip_sum  <= ip_sum + 20'(sum_term);
        sum_add <= 1'b0;
      end

      if (byte_taken) begin
        pos <= pos + 1'b1;
        if (rx_data[8])
          ended <= 1'b1;
        if (state == P_MAGIC || state == P_CMD || state == P_WDATA)
          payload_left <= payload_left - 1'b1;
      end

      case (state)
        P_HEAD:
          if (byte_taken) begin
            head <= {head[327:0], rx_data[7:0]};
            sum_add  <= pos >= 11'd14 && pos < 11'd34;
            sum_term <= pos[0] ? {8'd0, rx_data[7:0]} : {rx_data[7:0], 8'd0};
            if (rx_data[8])
              state <= P_FINISH;
            else if (pos == 11'd41)
              state <= P_CLASSIFY;
          end

        P_CLASSIFY:
          state <= P_DECIDE;

        P_DECIDE: begin
          state <= P_DRAIN;
          if (arp_ok && !arp_valid) begin
            arp_valid <= 1'b1;
            arp_mac   <= head[159:112];
            arp_ip    <= head[111:80];
          end else if (udp_ok) begin
            reply_mac    <= head[287:240];
            reply_ip     <= head[127:96];
            reply_port   <= head[63:48];
            payload_left <= 11'(udp_length - 16'd8);
            state        <= P_WAIT_BUFFER;
          end
        end

        // the previous reply must have left before this one is written
        P_WAIT_BUFFER:
          if (!reply_valid) begin
            reply_used <= '0;
            byte_index <= '0;
            state      <= P_MAGIC;
          end

        P_MAGIC:
          if (ended || payload_left == 0) begin
            state <= P_DRAIN;
          end else if (byte_taken) begin
            data        <= {data[23:0], rx_data[7:0]};
            reply_we    <= 1'b1;
            reply_wdata <= rx_data[7:0];
            byte_index  <= byte_index + 1'b1;
            if (byte_index == 2'd3)
              state <= P_CHECK;
          end

        P_CMD:
          if (ended || payload_left == 0) begin
            state <= P_FINISH;
          end else if (byte_taken) begin
            command    <= {command[23:0], rx_data[7:0]};
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3)
              state <= P_CHECK;
          end

        P_CHECK: begin
          if (pos == 11'd46) begin
            // the magic and sequence number just went into the reply
            if (data[31:16] != MAGIC) begin
              state <= P_DRAIN;
            end else begin
              spy_dest_valid <= 1'b1;
              spy_mac        <= reply_mac;
              spy_ip         <= reply_ip;
              answering      <= 1'b1;
              state          <= P_CMD;
            end
          end else if (!op_legal || 12'(payload_left) < need_in ||
                       12'(reply_used) + need_out > 12'(REPLY_MAX)) begin
            state <= P_FINISH;
          end else begin
            remaining <= op_count;
            bus_addr  <= command[15:0];
            state     <= P_ECHO;
          end
        end

        P_ECHO: begin
          reply_we    <= 1'b1;
          reply_wdata <= command[31:24];
          command     <= {command[23:0], command[31:24]};
          byte_index  <= byte_index + 1'b1;
          if (byte_index == 2'd3)
            state <= P_ACCESS;
        end

        P_ACCESS: begin
          if (remaining == 0) begin
            state <= P_CMD;
          end else if (op_write) begin
            state <= P_WDATA;
          end else begin
            bus_req <= 1'b1;
            bus_we  <= 1'b0;
            state   <= P_BUS;
          end
        end

        P_WDATA:
          if (ended) begin
            state <= P_FINISH;
          end else if (byte_taken) begin
            bus_wdata  <= {bus_wdata[23:0], rx_data[7:0]};
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) begin
              bus_req <= 1'b1;
              bus_we  <= 1'b1;
              state   <= P_BUS;
            end
          end

        P_BUS:
          if (bus_ack) begin
            data      <= bus_rdata;
            remaining <= remaining - 1'b1;
            if (!op_fixed)
              bus_addr <= bus_addr + 1'b1;
            if (op_write)
              state <= P_ACCESS;
            else
              state <= P_RDATA;
          end

        P_RDATA: begin
          reply_we    <= 1'b1;
          reply_wdata <= data[31:24];
          data        <= {data[23:0], 8'd0};
          byte_index  <= byte_index + 1'b1;
          if (byte_index == 2'd3)
            state <= P_ACCESS;
        end

        P_FINISH: begin
          if (answering) begin
            reply_valid   <= 1'b1;
            reply_length  <= reply_used + 11'(reply_we);
            request_pulse <= 1'b1;
          end
          state <= P_DRAIN;
        end

        P_DRAIN:
          if (ended || (byte_taken && rx_data[8])) begin
            state     <= P_HEAD;
            pos       <= '0;
            ip_sum    <= '0;
            ended     <= 1'b0;
            answering <= 1'b0;
          end

        default: state <= P_HEAD;
      endcase
    end
  end

endmodule
