// Leverage weights of every layer for one context's kept-layer mask
module lean_leverage import lean_tables_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [2:0]  start_ctx,
  input  logic [11:0] start_mask,
  output logic        busy,
  output logic        done,
  output logic [2:0]  done_ctx,

  // table ROM, both ports, data one cycle after the address
  output logic [9:0]  rom_addr_a,
  input  logic [16:0] rom_data_a,
  output logic [9:0]  rom_addr_b,
  input  logic [16:0] rom_data_b,

  output logic        weight_we,
  output logic [6:0]  weight_addr,
  output logic [16:0] weight_data
);

  logic [2:0]  ctx;
  logic [11:0] mask;
  logic [4:0]  step;
  logic [9:0]  partial, lambda;

  // A layer takes two cycles: stations 0 and 1 on an even step, station 2
  // and the weight of the layer before on an odd one
  function automatic logic [9:0] lev_addr(input logic [3:0] layer, input logic [1:0] station,
                                          input logic [11:0] m);
    logic [3:0] pattern;
    case (station)
      2'd0:    pattern = m[3:0];
      2'd1:    pattern = m[7:4];
      default: pattern = m[11:8];
    endcase
    return {6'({layer, 1'b0}) + 6'(layer) + 6'(station), pattern};
  endfunction

  logic [3:0] layer;
  assign layer = step[4:1];

  always_comb begin
    if (!step[0]) begin
      rom_addr_a = lev_addr(layer, 2'd0, mask);
      rom_addr_b = lev_addr(layer, 2'd1, mask);
    end else begin
      rom_addr_a = lev_addr(layer, 2'd2, mask);
      rom_addr_b = 10'(WEIGHT_BASE) + (lambda > 10'd248 ? 10'd248 : lambda);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      weight_we <= 1'b0;
    end else begin
      done      <= 1'b0;
      weight_we <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        ctx  <= start_ctx;
        mask <= start_mask;
        step <= '0;
      end else if (busy) begin
        step <= step + 5'd1;
        weight_we <= !step[0] && step >= 5'd4;
        if (step == 5'd26) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
    if (step[0])
      partial <= 10'(rom_data_a[7:0]) + 10'(rom_data_b[7:0]);
    else
      lambda <= partial + 10'(rom_data_a[7:0]);
    weight_addr <= {ctx, 4'(step[4:1] - 4'd2)};
    weight_data <= rom_data_b;
  end

  assign done_ctx = ctx;

endmodule
