// Lane deskew on the lane-alignment symbol
//
// Each lane's decoded symbols enter a four-deep queue in LUT RAM, and its
// head is read straight out of the RAM. Until the lanes are in step, a lane
// whose head is not /A/ drops it, and when every head is /A/ all four leave
// together. From then on the queues move together one symbol time at a
// time, and an /A/ that shows up on some lanes only means the lanes have
// slipped. The pop decision is registered and carried out in the next
// cycle, so decisions come at most every other cycle, which is still faster
// than a lane delivers symbols.
module link_deskew (
  input  logic        clk,
  input  logic        rst,            // also used to drop sync on lock loss

  input  logic [3:0]  lane_valid,
  input  logic [7:0]  lane_data [4],
  input  logic [3:0]  lane_k,
  input  logic [3:0]  lane_err,

  output logic        in_step,
  output logic        slip,           // one cycle, deskew lost
  output logic        st_valid,       // one symbol time
  output logic [31:0] st_data,
  output logic [3:0]  st_k,
  output logic [3:0]  st_err
);

  localparam logic [7:0] K28_3 = 8'h7C;
  localparam int DEPTH = 4;

  // Each queue is a ring in LUT RAM with its own pointers, so no entry is
  // ever moved
  logic [3:0][1:0] wr_ptr = '0;
  logic [3:0][1:0] rd_ptr = '0;
  logic [3:0][2:0] count = '0;
  logic [10:0] head [4];
  logic [3:0]  head_ok;
  logic [3:0]  head_align;
  logic [3:0]  pop;
  logic [3:0]  pop_q;              // decided last cycle, carried out now
  logic        busy;
  logic [3:0]  no_room;

  for (genvar n = 0; n < 4; n++) begin : g_ring
    (* ram_style = "distributed" *) logic [10:0] ring [DEPTH];   // {is /A/, err, k, data}

    always_ff @(posedge clk)
      if (lane_valid[n] && count[n] - 3'(pop_q[n]) != 3'(DEPTH))
        ring[wr_ptr[n]] <= {lane_k[n] && lane_data[n] == K28_3, lane_err[n], lane_k[n], lane_data[n]};

    assign head[n] = ring[rd_ptr[n]];
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_ok[n] = count[n] != 0;
      head_align[n] = head_ok[n] && head[n][10];
    end
  end

  assign busy = (pop_q != 0);

  always_comb begin
    pop = '0;
    if (!busy) begin
      if (in_step) begin
        if (head_ok == 4'hF) pop = 4'hF;
      end else if (head_align == 4'hF) begin
        pop = 4'hF;
      end else begin
        for (int n = 0; n < 4; n++) pop[n] = head_ok[n] && !head_align[n];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [2:0] kept;
      logic       write;

      kept = count[n] - 3'(pop_q[n]);
      write = lane_valid[n] && kept != 3'(DEPTH);
      no_room[n] <= lane_valid[n] && kept == 3'(DEPTH);

      if (write) wr_ptr[n] <= wr_ptr[n] + 1'b1;
      if (pop_q[n]) rd_ptr[n] <= rd_ptr[n] + 1'b1;
      count[n] <= kept + 3'(write);
    end
    pop_q <= pop;
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      no_room <= '0;
      pop_q <= '0;
    end
  end

  // Sync state and output
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      st_data[8*n +: 8] <= head[n][7:0];
      st_k[n] <= head[n][8];
      st_err[n] <= head[n][9];
    end

    slip <= 1'b0;
    st_valid <= 1'b0;
    if (!busy) begin
      if (in_step) begin
        if (head_ok == 4'hF) begin
          if (head_align != 4'h0 && head_align != 4'hF) begin
            in_step <= 1'b0;
            slip <= 1'b1;
          end else begin
            st_valid <= 1'b1;
          end
        end
      end else if (head_align == 4'hF) begin
        in_step <= 1'b1;
        st_valid <= 1'b1;
      end
    end
    if (in_step && no_room != 0) begin
      in_step <= 1'b0;
      slip <= 1'b1;
    end

    if (rst) begin
      in_step <= 1'b0;
      slip <= 1'b0;
      st_valid <= 1'b0;
    end
  end

endmodule
