// Lane deskew on the lane-alignment symbol
//
// Each lane's decoded symbols enter a four-deep queue in LUT RAM, and its
// head is read straight out of the RAM. Until the lanes are in step, each
// lane drops its head unless it is /A/ with fewer than three symbols behind,
// and when every head is /A/ all four leave together and the queues move
// together from then on. A slip empties every queue, so the lanes come back
// in step on the next /A/ that reaches all four. The pop decision is
// registered and carried out in the next cycle.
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
  output logic [3:0]  st_err,
  output logic [3:0]  st_start,       // K27.7 on each lane
  output logic [3:0]  st_term,        // K29.7
  output logic [3:0]  st_idle,        // K28.5
  output logic [3:0]  st_align        // K28.3
);

  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam int DEPTH = 4;

  // Each symbol is stored with its class, so that the frame parser's symbol
  // classes take one LUT level after the ring
  typedef enum logic [2:0] {C_DATA, C_OTHER_K, C_ALIGN, C_START, C_TERM, C_IDLE} class_t;

  function automatic class_t classify(logic k, logic [7:0] data);
    if (!k)              return C_DATA;
    if (data == K28_3)   return C_ALIGN;
    if (data == K27_7)   return C_START;
    if (data == K29_7)   return C_TERM;
    if (data == K28_5)   return C_IDLE;
    return C_OTHER_K;
  endfunction

  // Each queue is a ring in LUT RAM with its own pointers, so no entry is
  // ever moved
  logic [3:0][1:0] wr_ptr = '0;
  logic [3:0][1:0] rd_ptr = '0;
  logic [3:0][2:0] count = '0;
  logic [12:0] head [4];
  logic [3:0]  head_ok;
  logic [3:0]  head_align;
  logic [3:0]  pop;
  logic [3:0]  pop_q;              // decided last cycle, carried out now
  logic        busy;
  logic [3:0]  no_room;
  logic        flush;

  for (genvar n = 0; n < 4; n++) begin : g_ring
    (* ram_style = "distributed" *) logic [12:0] ring [DEPTH];   // {align, class, err, data}

    always_ff @(posedge clk)
      if (lane_valid[n] && count[n] - 3'(pop_q[n]) != 3'(DEPTH))
        ring[wr_ptr[n]] <= {lane_k[n] && lane_data[n] == K28_3, classify(lane_k[n], lane_data[n]), lane_err[n],
                            lane_data[n]};

    assign head[n] = ring[rd_ptr[n]];
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_ok[n] = count[n] != 0;
      head_align[n] = head_ok[n] && head[n][12];
    end
  end

  assign busy = (pop_q != 0);

  // While the lanes hunt, a lane gives up its /A/ once three more symbols
  // wait behind it, because an /A/ on the other lanes that is still missing
  // then lies beyond what the queues can take. Each lane pops on its own,
  // not held up by the others, so a full queue has room again by the lane's
  // next symbol.
  always_comb begin
    pop = '0;
    if (in_step) begin
      if (!busy && head_ok == 4'hF) pop = 4'hF;
    end else if (!busy && head_align == 4'hF) begin
      pop = 4'hF;
    end else begin
      for (int n = 0; n < 4; n++)
        pop[n] = !pop_q[n] && head_ok[n] && (!head_align[n] || count[n] == 3'(DEPTH));
    end
  end

  // Pointers. A slip empties every queue in the next cycle, as a reset
  // does, and overrides the decision taken in that cycle.
  assign flush = rst || slip;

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
    if (flush) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      no_room <= '0;
      pop_q <= '0;
    end
  end

  // Output. A popped head is still at the read pointer in the cycle of
  // st_valid, because the pointers move at the end of that cycle and a write
  // into its slot only lands then, so the symbol time is read straight out of
  // the rings.
  always_comb
    for (int n = 0; n < 4; n++) begin
      st_data[8*n +: 8] = head[n][7:0];
      st_err[n] = head[n][8];
      st_k[n] = head[n][11:9] != C_DATA;
      st_start[n] = head[n][11:9] == C_START;
      st_term[n] = head[n][11:9] == C_TERM;
      st_idle[n] = head[n][11:9] == C_IDLE;
      st_align[n] = head[n][11:9] == C_ALIGN;
    end

  // Sync state
  always_ff @(posedge clk) begin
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

    if (flush) begin
      in_step <= 1'b0;
      st_valid <= 1'b0;
    end
    if (rst) slip <= 1'b0;
  end

endmodule
