// Lane deskew on the lane-alignment symbol
//
// Each lane's decoded symbols enter a four-deep queue whose head is always
// entry 0. Until the lanes are in step, a lane whose head is not /A/ drops
// it, and when every head is /A/ all four leave together. From then on the
// queues move together one symbol time at a time, and an /A/ that shows up
// on some lanes only means the lanes have slipped. The pop decision is
// registered and carried out in the next cycle, so decisions come at most
// every other cycle, which is still faster than a lane delivers symbols.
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

  logic [10:0]      entry [4][DEPTH];   // {is /A/, err, k, data}, entry 0 is the head
  logic [DEPTH-1:0] filled [4];         // thermometer, bit 0 for the head
  logic [3:0]       head_ok;
  logic [3:0]       head_align;
  logic [3:0]       pop;
  logic [3:0]       pop_q;              // decided last cycle, shifted now
  logic             busy;
  logic [3:0]       no_room;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head_ok[n] = filled[n][0];
      head_align[n] = filled[n][0] && entry[n][0][10];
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

  // Shift queues
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic [10:0]      incoming;
      logic [DEPTH-1:0] kept;

      incoming = {lane_k[n] && lane_data[n] == K28_3, lane_err[n], lane_k[n], lane_data[n]};
      kept = pop_q[n] ? (filled[n] >> 1) : filled[n];
      no_room[n] <= lane_valid[n] && kept[DEPTH-1];

      for (int i = 0; i < DEPTH; i++) begin
        if (pop_q[n] && i < DEPTH - 1 && filled[n][(i + 1) % DEPTH])
          entry[n][i] <= entry[n][(i + 1) % DEPTH];
        else if (lane_valid[n] && !kept[i] && (i == 0 || kept[(i + DEPTH - 1) % DEPTH]))
          entry[n][i] <= incoming;
      end

      if (lane_valid[n] && !kept[DEPTH-1]) filled[n] <= {kept[DEPTH-2:0], 1'b1};
      else                                 filled[n] <= kept;
    end
    pop_q <= pop;
    if (rst) begin
      for (int n = 0; n < 4; n++) filled[n] <= '0;
      no_room <= '0;
      pop_q <= '0;
    end
  end

  // Sync state and output
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      st_data[8*n +: 8] <= entry[n][0][7:0];
      st_k[n] <= entry[n][0][8];
      st_err[n] <= entry[n][0][9];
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
