// 8b/10b decoder, combinational; code[0] is bit a, the first on the wire.
// The symbol is looked up loosely, then encoded again at the current running
// disparity, and any difference is a code error. That one compare covers
// invalid codes, disparity errors and wrong alternate forms.
module dec8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       k,
  output logic       code_err,
  output logic       rd_out
);

  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] x;
  logic [2:0] y;
  logic       k28;

  always_comb begin
    for (int i = 0; i < 6; i++) six[5-i] = code[i];
    for (int i = 0; i < 4; i++) four[3-i] = code[6+i];
  end

  // 6b to 5b, both running disparities
  always_comb begin
    k28 = 1'b0;
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin x = 5'd28; k28 = 1'b1; end
      default:              x = 5'd0;
    endcase
  end

  // 4b to 3b; the K28 column differs for .1, .2, .5 and .6
  always_comb begin
    k = k28;
    case (four)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = k28 ? 3'd6 : 3'd1;
      4'b0110:          y = k28 ? 3'd1 : 3'd6;
      4'b0101:          y = k28 ? 3'd5 : 3'd2;
      4'b1010:          y = k28 ? 3'd2 : 3'd5;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1110, 4'b0001: y = 3'd7;
      4'b0111, 4'b1000: begin
        y = 3'd7;
        if (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30) k = 1'b1;
      end
      default:          y = 3'd0;
    endcase
  end

  // K28.1/.2/.5/.6 swap meaning with disparity, so pick by the middle disparity
  logic [2:0] y_fixed;
  logic       rd_mid;

  always_comb begin
    rd_mid = rd_in;
    if (k28 || six == 6'b100111 || six == 6'b011000 || six == 6'b011101 || six == 6'b100010 ||
        six == 6'b101101 || six == 6'b010010 || six == 6'b110101 || six == 6'b001010 ||
        six == 6'b111001 || six == 6'b000110 || six == 6'b010111 || six == 6'b101000 ||
        six == 6'b011011 || six == 6'b100100 || six == 6'b111010 || six == 6'b000101 ||
        six == 6'b110011 || six == 6'b001100 || six == 6'b110110 || six == 6'b001001 ||
        six == 6'b101110 || six == 6'b010001 || six == 6'b011110 || six == 6'b100001 ||
        six == 6'b101011 || six == 6'b010100)
      rd_mid = ~rd_in;
    y_fixed = y;
    if (k28 && rd_mid) begin
      case (four)
        4'b1001: y_fixed = 3'd1;
        4'b0110: y_fixed = 3'd6;
        4'b1010: y_fixed = 3'd5;
        4'b0101: y_fixed = 3'd2;
        default: ;
      endcase
    end
  end

  assign data = {y_fixed, x};

  logic [9:0] expect_code;

  enc8b10b u_check (
    .data(data), .k(k), .rd_in(rd_in),
    .code(expect_code), .rd_out(rd_out)
  );

  assign code_err = (expect_code != code);

endmodule
