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

  // table ROM, data one cycle after the address
  output logic [9:0]  rom_addr,
  input  logic [16:0] rom_data,

  output logic        weight_we,
  output logic [6:0]  weight_addr,
  output logic [16:0] weight_data
);

  logic [2:0]  ctx;
  logic [11:0] mask;
  logic [3:0]  layer;
  logic [2:0]  step;
  logic [9:0]  lambda;
  logic [3:0]  pattern;
  logic [5:0]  row;

  // Steps 0 to 2 read the three station entries, step 4 the weight
  always_comb begin
    case (step)
      3'd0:    pattern = mask[3:0];
      3'd1:    pattern = mask[7:4];
      default: pattern = mask[11:8];
    endcase
    row = {layer, 1'b0} + 6'(layer) + 6'(step[1:0]);
    if (step == 3'd4)
      rom_addr = 10'(WEIGHT_BASE) + (lambda > 10'd248 ? 10'd248 : lambda);
    else
      rom_addr = {row, pattern};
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
        busy  <= 1'b1;
        ctx   <= start_ctx;
        mask  <= start_mask;
        layer <= '0;
        step  <= '0;
      end else if (busy) begin
        step <= step + 3'd1;
        case (step)
          3'd1:    lambda <= 10'(rom_data[7:0]);
          3'd2,
          3'd3:    lambda <= lambda + 10'(rom_data[7:0]);
          default: ;
        endcase
        if (step == 3'd5) begin
          weight_we <= 1'b1;
          step      <= '0;
          layer     <= layer + 4'd1;
          if (layer == 4'd11) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
    weight_addr <= {ctx, layer};
    weight_data <= rom_data;
  end

  assign done_ctx = ctx;

endmodule
