// Lane deskew on the lane-alignment symbol
//
// Each lane's decoded symbols enter a four-deep queue. Until the lanes are
// in step, a lane whose head is not /A/ drops it, and when every head is
// /A/ all four leave together. From then on the queues move together one
// symbol time at a time, and an /A/ that shows up on some lanes only means
// the lanes have slipped.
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

  logic [10:0] queue [4][4];      // {is /A/, err, k, data}
  logic [1:0] wr_ptr [4];
  logic [1:0] rd_ptr [4];
  logic [2:0] fill [4];
  logic [10:0] head [4];
  logic [3:0] head_ok;
  logic [3:0] head_align;
  logic [3:0] pop;
  logic       overflow;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      head[n] = queue[n][rd_ptr[n]];
      head_ok[n] = (fill[n] != 0);
      head_align[n] = head_ok[n] && head[n][10];
    end
  end

  always_comb begin
    pop = '0;
    if (in_step) begin
      if (head_ok == 4'hF) pop = 4'hF;
    end else if (head_align == 4'hF) begin
      pop = 4'hF;
    end else begin
      for (int n = 0; n < 4; n++) pop[n] = head_ok[n] && !head_align[n];
    end
  end

  always_comb begin
    overflow = 1'b0;
    for (int n = 0; n < 4; n++) if (lane_valid[n] && fill[n] == 3'd4) overflow = 1'b1;
  end

  // Circular queues
  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      logic push;
      push = lane_valid[n] && fill[n] != 3'd4;
      if (push) begin
        queue[n][wr_ptr[n]] <= {lane_k[n] && lane_data[n] == K28_3, lane_err[n], lane_k[n], lane_data[n]};
        wr_ptr[n] <= wr_ptr[n] + 1'b1;
      end
      if (pop[n]) rd_ptr[n] <= rd_ptr[n] + 1'b1;
      fill[n] <= fill[n] + 3'(push) - 3'(pop[n]);
    end
    if (rst) begin
      for (int n = 0; n < 4; n++) begin
        fill[n] <= '0;
        wr_ptr[n] <= '0;
        rd_ptr[n] <= '0;
      end
    end
  end

  // Sync state and output
  always_ff @(posedge clk) begin
    slip <= 1'b0;
    st_valid <= 1'b0;
    if (pop == 4'hF) begin
      if (in_step && head_align != 4'h0 && head_align != 4'hF) begin
        in_step <= 1'b0;
        slip <= 1'b1;
      end else begin
        in_step <= 1'b1;
        st_valid <= 1'b1;
      end
      for (int n = 0; n < 4; n++) begin
        st_data[8*n +: 8] <= head[n][7:0];
        st_k[n] <= head[n][8];
        st_err[n] <= head[n][9];
      end
    end
    if (overflow && in_step) begin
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
