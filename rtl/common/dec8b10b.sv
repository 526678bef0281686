// 8b/10b decoder, combinational; code[0] is bit a, the first on the wire.
// Validity is checked by rule rather than by encoding the symbol again: each
// sub-block must be a known pattern whose disparity fits the running
// disparity in front of it, and the .7 alternate form must match its x.
// The running disparity out follows the received code, also after an error.
module dec8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       k,
  output logic       code_err,
  output logic       rd_out
);

  logic [5:0] six;     // abcdei, a in bit 5
  logic [3:0] four;    // fghj, f in bit 3

  always_comb begin
    for (int i = 0; i < 6; i++) six[5-i] = code[i];
    for (int i = 0; i < 4; i++) four[3-i] = code[6+i];
  end

  // Sub-block disparity
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       pos6, neg6, pos4, neg4;

  always_comb begin
    ones6 = '0;
    ones4 = '0;
    for (int i = 0; i < 6; i++) ones6 += 3'(six[i]);
    for (int i = 0; i < 4; i++) ones4 += 3'(four[i]);
  end

  assign pos6 = (ones6 == 3'd4);
  assign neg6 = (ones6 == 3'd2);
  assign pos4 = (ones4 == 3'd3);
  assign neg4 = (ones4 == 3'd1);

  // 6b to 5b, both running disparities
  logic [4:0] x;
  logic       k28;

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

  // 4b to 3b; K28 sent after 110000 swaps .1 with .6 and .2 with .5
  logic [2:0] y;
  logic       swap;
  logic       primary7;
  logic       alternate7;

  assign swap = (six == 6'b110000);
  assign primary7 = (four == 4'b1110) || (four == 4'b0001);
  assign alternate7 = (four == 4'b0111) || (four == 4'b1000);

  always_comb begin
    case (four)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = swap ? 3'd6 : 3'd1;
      4'b0101:          y = swap ? 3'd5 : 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = swap ? 3'd2 : 3'd5;
      4'b0110:          y = swap ? 3'd1 : 3'd6;
      default:          y = 3'd7;
    endcase
  end

  // Running disparity between and after the sub-blocks
  logic rd_mid;

  assign rd_mid = pos6 || (!neg6 && rd_in);
  assign rd_out = pos4 || (!neg4 && rd_mid);

  // Validity
  logic bad6;
  logic bad4;
  logic x_k;         // x of K23, K27, K29 and K30
  logic x_alt;       // x that takes the alternate .7 at this disparity

  assign x_k = (x == 5'd23) || (x == 5'd27) || (x == 5'd29) || (x == 5'd30);
  assign x_alt = rd_mid ? (x == 5'd11 || x == 5'd13 || x == 5'd14)
                        : (x == 5'd17 || x == 5'd18 || x == 5'd20);

  assign bad6 = !(pos6 || neg6 || ones6 == 3'd3) || six == 6'b111100 || six == 6'b000011 ||
                (pos6 && rd_in) || (neg6 && !rd_in) ||
                (six == 6'b111000 && rd_in) || (six == 6'b000111 && !rd_in);

  assign bad4 = !(pos4 || neg4 || ones4 == 3'd2) ||
                (pos4 && rd_mid) || (neg4 && !rd_mid) ||
                (four == 4'b1100 && rd_mid) || (four == 4'b0011 && !rd_mid) ||
                (primary7 && (k28 || x_alt)) ||
                (alternate7 && !(k28 || x_k || x_alt));

  assign code_err = bad6 || bad4;
  assign k = k28 || (alternate7 && x_k);
  assign data = {y, x};

endmodule
