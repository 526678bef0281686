// Received frames in eth_tx_clk: ARP requests for our address and the UDP register protocol.
// The first 42 bytes of a frame are checked as they arrive as one ARP or IPv4/UDP header.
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

  assign spy_mac = reply_mac;
  assign spy_ip  = reply_ip;

  localparam logic [15:0] MAGIC = 16'h5446;

  typedef enum logic [4:0] {
    P_HEAD, P_CLASSIFY, P_SETTLE, P_COMBINE, P_DECIDE, P_DRAIN, P_WAIT_BUFFER, P_MAGIC, P_START,
    P_CMD, P_LIMITS, P_CHECK, P_ECHO, P_ACCESS, P_WDATA, P_BUS, P_RDATA, P_FINISH
  } state_t;

  state_t       state;
  logic [5:0]   pos;
  logic [19:0]  ip_sum;
  logic         ended;
  logic [10:0]  payload_left;
  logic         payload_empty;
  logic [10:0]  reply_used;
  logic [31:0]  command;
  logic [7:0]   remaining;
  logic [1:0]   byte_index;
  logic         byte_taken;
  logic         answering;
  logic         sum_add;
  logic         magic_ok;
  logic         command_legal;
  logic         data_present;
  logic         reply_room;
  logic [12:0]  reply_space;
  logic [15:0]  sum_term;

  // Header bytes are checked on arrival against what an ARP request for our address and an
  // IPv4/UDP request to our register port must hold at that position, and only the runs of
  // bytes that are used later are kept: 6 to 11 (source MAC), 16 and 17 (IPv4 length), 22 to
  // 31 (ARP sender, or the IPv4 source and destination), 34 and 35 (UDP source port) and 38
  // and 39 (UDP length).
  logic [47:0] src_mac;
  logic [15:0] ip_total;
  logic [79:0] middle;
  logic [15:0] src_port;
  logic [15:0] udp_length;
  logic        arp_match;
  logic        udp_match;
  logic        check_valid = 1'b0;
  logic [5:0]  check_pos;
  logic [7:0]  check_byte;

  // {checked, our IPv4 address, mask, value} of header byte n
  function automatic logic [17:0] header_rule(logic arp, logic [5:0] n);
    logic [17:0] r;
    r = '0;
    if (arp) begin
      case (n)
        6'd12: r = {2'b10, 8'hFF, 8'h08};
        6'd13: r = {2'b10, 8'hFF, 8'h06};
        6'd14: r = {2'b10, 8'hFF, 8'h00};
        6'd15: r = {2'b10, 8'hFF, 8'h01};
        6'd16: r = {2'b10, 8'hFF, 8'h08};
        6'd17: r = {2'b10, 8'hFF, 8'h00};
        6'd18: r = {2'b10, 8'hFF, 8'h06};
        6'd19: r = {2'b10, 8'hFF, 8'h04};
        6'd20: r = {2'b10, 8'hFF, 8'h00};
        6'd21: r = {2'b10, 8'hFF, 8'h01};
        6'd38, 6'd39, 6'd40, 6'd41: r = {2'b11, 8'hFF, 8'h00};
        default: ;
      endcase
    end else begin
      case (n)
        6'd12: r = {2'b10, 8'hFF, 8'h08};
        6'd13: r = {2'b10, 8'hFF, 8'h00};
        6'd14: r = {2'b10, 8'hFF, 8'h45};
        6'd20: r = {2'b10, 8'h3F, 8'h00};
        6'd21: r = {2'b10, 8'hFF, 8'h00};
        6'd23: r = {2'b10, 8'hFF, 8'd17};
        6'd30, 6'd31, 6'd32, 6'd33: r = {2'b11, 8'hFF, 8'h00};
        6'd36: r = {2'b10, 8'hFF, REG_PORT[15:8]};
        6'd37: r = {2'b10, 8'hFF, REG_PORT[7:0]};
        default: ;
      endcase
    end
    return r;
  endfunction

  // Bytes 30 to 33 and 38 to 41 both hold the address from its high byte down
  function automatic logic header_ok(logic [17:0] rule, logic [7:0] b, logic [31:0] ip, logic [1:0] n);
    logic [1:0] index;
    logic [7:0] want;
    index = 2'd1 - n;
    want = rule[16] ? ip[8*index +: 8] : rule[7:0];
    return !rule[17] || (b & rule[15:8]) == want;
  endfunction

  // The header checks run in two registered steps, each term and then their AND. The
  // checksum fold and the length difference take steps of their own, which settle during
  // the last bytes of the header.
  logic [16:0] ip_folded;
  logic        sum_ok;
  logic        arp_type;
  logic        udp_type;
  logic [16:0] ip_spare;
  logic [2:0]  length_ok;
  logic        arp_ok;
  logic        udp_ok;

  always_ff @(posedge clk) begin
    ip_folded  <= 17'(ip_sum[15:0]) + 17'(ip_sum[19:16]);
    sum_ok     <= ip_folded[15:0] + 16'(ip_folded[16]) == 16'hFFFF;

    arp_type   <= arp_match;
    udp_type   <= udp_match;
    length_ok[0] <= udp_length >= 16'd8;
    length_ok[1] <= ip_total >= 16'd28 && ip_total <= 16'd1500;
    ip_spare     <= 17'(ip_total) - 17'(udp_length);
    length_ok[2] <= !ip_spare[16] && ip_spare >= 17'd20;

    arp_ok <= arp_type;
    udp_ok <= udp_type && &length_ok && sum_ok;
  end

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
  assign need_out = op_write ? 12'd0 : 12'({op_count, 2'b00});

  // Reply buffer. The transmitter reads only while reply_valid is high and we write only
  // while it is low, so read-write collisions need no bypass logic.
  (* no_rw_check *) logic [7:0] reply_ram [2048];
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

  // Input stage with a skid register. The FIFO's block RAM has no output register, so
  // its data and our ready both stop at flops here.
  logic       in_valid = 1'b0;
  logic [8:0] in_data;
  logic       skid_valid = 1'b0;
  logic [8:0] skid_data;
  logic       in_ready;
  logic       in_from_skid = 1'b0;
  logic [8:0] in_fifo_data, in_skid_data;

  assign rx_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!in_valid || byte_taken) begin
      in_valid     <= skid_valid || rx_valid;
      in_from_skid <= skid_valid;
      in_fifo_data <= rx_data;
      in_skid_data <= skid_data;
      skid_valid   <= 1'b0;
    end else if (rx_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // The RAM's output has 4.3 ns of clock to out, so it goes straight into
  // flops and the choice between the FIFO and the skid register is made
  // after them. The skid register loads whenever it is empty, so that its
  // enable does not run through the FIFO's pop and back.
  assign in_data = in_from_skid ? in_skid_data : in_fifo_data;

  always_ff @(posedge clk)
    if (!skid_valid) skid_data <= rx_data;

  // byte consumption
  always_comb begin
    in_ready = 1'b0;
    case (state)
      P_HEAD, P_DRAIN, P_MAGIC, P_CMD, P_WDATA: in_ready = 1'b1;
      default: ;
    endcase
    if (state == P_DRAIN && ended)
      in_ready = 1'b0;
    if ((state == P_MAGIC || state == P_CMD || state == P_WDATA) && (ended || payload_empty))
      in_ready = 1'b0;
  end

  assign byte_taken = in_valid && in_ready && !rst;

  // The header flops take their own strobe, because in_ready is always high in P_HEAD.
  // This keeps them off byte_taken, which then stays a small net.
  logic head_take;

  assign head_take = in_valid && state == P_HEAD && !rst;

  // Each header byte is checked in the cycle after it is taken, so the rule lookup by
  // position is not in series with the byte's arrival. The last byte's result is ready
  // in P_SETTLE, a cycle before the checks are combined.
  always_ff @(posedge clk) begin
    check_valid <= head_take;
    check_pos   <= pos;
    check_byte  <= in_data[7:0];
    if (check_valid) begin
      arp_match <= (check_pos == 0 || arp_match) &&
                   header_ok(header_rule(1'b1, check_pos), check_byte, ip_addr, check_pos[1:0]);
      udp_match <= (check_pos == 0 || udp_match) &&
                   header_ok(header_rule(1'b0, check_pos), check_byte, ip_addr, check_pos[1:0]);
    end
  end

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

      // Room left after the command word's echo, negative when there is none. reply_used
      // does not move while a command word arrives, so this is settled by P_LIMITS.
      reply_space <= 13'(REPLY_MAX) - 13'd4 - 13'(reply_used);

      // header checksum a cycle behind the bytes
      if (sum_add) begin
        ip_sum  <= ip_sum + 20'(sum_term);
        sum_add <= 1'b0;
      end

      if (byte_taken) begin
        if (in_data[8])
          ended <= 1'b1;
        if (state == P_MAGIC || state == P_CMD || state == P_WDATA) begin
          payload_left  <= payload_left - 1'b1;
          payload_empty <= payload_left == 11'd1;
        end
      end

      case (state)
        P_HEAD:
          if (head_take) begin
            pos      <= pos + 1'b1;
            if (pos >= 6'd6 && pos <= 6'd11)
              src_mac <= {src_mac[39:0], in_data[7:0]};
            if (pos == 6'd16 || pos == 6'd17)
              ip_total <= {ip_total[7:0], in_data[7:0]};
            if (pos >= 6'd22 && pos <= 6'd31)
              middle <= {middle[71:0], in_data[7:0]};
            if (pos == 6'd34 || pos == 6'd35)
              src_port <= {src_port[7:0], in_data[7:0]};
            if (pos == 6'd38 || pos == 6'd39)
              udp_length <= {udp_length[7:0], in_data[7:0]};
            sum_add  <= pos >= 6'd14 && pos < 6'd34;
            sum_term <= pos[0] ? {8'd0, in_data[7:0]} : {in_data[7:0], 8'd0};
            if (in_data[8])
              state <= P_FINISH;
            else if (pos == 6'd41)
              state <= P_CLASSIFY;
          end

        // the header checks take three registered steps after the last header byte
        P_CLASSIFY:
          state <= P_SETTLE;

        P_SETTLE:
          state <= P_COMBINE;

        P_COMBINE:
          state <= P_DECIDE;

        P_DECIDE: begin
          state <= P_DRAIN;
          if (arp_ok && !arp_valid) begin
            arp_valid <= 1'b1;
            arp_mac   <= middle[79:32];
            arp_ip    <= middle[31:0];
          end else if (udp_ok) begin
            payload_left  <= 11'(udp_length - 16'd8);
            payload_empty <= udp_length == 16'd8;
            state         <= P_WAIT_BUFFER;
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
          if (ended || payload_empty) begin
            state <= P_DRAIN;
          end else if (byte_taken) begin
            if (byte_index == 2'd0)
              magic_ok <= in_data[7:0] == MAGIC[15:8];
            else if (byte_index == 2'd1)
              magic_ok <= magic_ok && in_data[7:0] == MAGIC[7:0];
            reply_we    <= 1'b1;
            reply_wdata <= in_data[7:0];
            byte_index  <= byte_index + 1'b1;
            if (byte_index == 2'd3)
              state <= P_START;
          end

        // The magic and sequence number just went into the reply. The kept header bytes
        // are still this frame's, and the last reply has left, so the reply address is
        // taken only now and is also the spy stream's destination.
        P_START:
          if (!magic_ok) begin
            state <= P_DRAIN;
          end else begin
            spy_dest_valid <= 1'b1;
            reply_mac      <= src_mac;
            reply_ip       <= middle[47:16];
            reply_port     <= src_port;
            answering      <= 1'b1;
            state          <= P_CMD;
          end

        P_CMD:
          if (ended || payload_empty) begin
            state <= P_FINISH;
          end else if (byte_taken) begin
            command    <= {command[23:0], in_data[7:0]};
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3)
              state <= P_LIMITS;
          end

        // the limits are registered here and acted on in the next cycle
        P_LIMITS: begin
          command_legal <= op_legal;
          data_present  <= 12'(payload_left) >= need_in;
          reply_room    <= !reply_space[12] && need_out <= reply_space[11:0];
          state         <= P_CHECK;
        end

        P_CHECK:
          if (!command_legal || !data_present || !reply_room) begin
            state <= P_FINISH;
          end else begin
            remaining <= op_count;
            bus_addr  <= command[15:0];
            state     <= P_ECHO;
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
            bus_wdata  <= {bus_wdata[23:0], in_data[7:0]};
            byte_index <= byte_index + 1'b1;
            if (byte_index == 2'd3) begin
              bus_req <= 1'b1;
              bus_we  <= 1'b1;
              state   <= P_BUS;
            end
          end

        P_BUS:
          if (bus_ack) begin
            bus_wdata <= bus_rdata;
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
          reply_wdata <= bus_wdata[31:24];
          bus_wdata   <= {bus_wdata[23:0], 8'd0};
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
          if (ended || (byte_taken && in_data[8])) begin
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
