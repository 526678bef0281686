// 8b/10b encoder as a function, for the output lanes' encode ROM; code[0]
// is bit a, the first on the wire, and rd is 1 for positive disparity
package enc8b10b;

  // {rd_out, code} for a symbol sent after running disparity rd_in
  function automatic logic [10:0] encode(logic [7:0] data, logic k, logic rd_in);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;     // abcdei, a in bit 5
    logic [3:0] four;    // fghj, f in bit 3
    logic       rd_mid;
    logic       rd_out;
    logic       flip6;
    logic       flip4;
    logic       alt7;
    logic [9:0] code;

    x = data[4:0];
    y = data[7:5];

    // 5b/6b, written for negative running disparity
    flip6 = 1'b1;
    case (x)
      5'd0:  six = 6'b100111;
      5'd1:  six = 6'b011101;
      5'd2:  six = 6'b101101;
      5'd3:  begin six = 6'b110001; flip6 = 1'b0; end
      5'd4:  six = 6'b110101;
      5'd5:  begin six = 6'b101001; flip6 = 1'b0; end
      5'd6:  begin six = 6'b011001; flip6 = 1'b0; end
      5'd7:  six = 6'b111000;
      5'd8:  six = 6'b111001;
      5'd9:  begin six = 6'b100101; flip6 = 1'b0; end
      5'd10: begin six = 6'b010101; flip6 = 1'b0; end
      5'd11: begin six = 6'b110100; flip6 = 1'b0; end
      5'd12: begin six = 6'b001101; flip6 = 1'b0; end
      5'd13: begin six = 6'b101100; flip6 = 1'b0; end
      5'd14: begin six = 6'b011100; flip6 = 1'b0; end
      5'd15: six = 6'b010111;
      5'd16: six = 6'b011011;
      5'd17: begin six = 6'b100011; flip6 = 1'b0; end
      5'd18: begin six = 6'b010011; flip6 = 1'b0; end
      5'd19: begin six = 6'b110010; flip6 = 1'b0; end
      5'd20: begin six = 6'b001011; flip6 = 1'b0; end
      5'd21: begin six = 6'b101010; flip6 = 1'b0; end
      5'd22: begin six = 6'b011010; flip6 = 1'b0; end
      5'd23: six = 6'b111010;
      5'd24: six = 6'b110011;
      5'd25: begin six = 6'b100110; flip6 = 1'b0; end
      5'd26: begin six = 6'b010110; flip6 = 1'b0; end
      5'd27: six = 6'b110110;
      5'd28: begin six = 6'b001110; flip6 = 1'b0; end
      5'd29: six = 6'b101110;
      5'd30: six = 6'b011110;
      default: six = 6'b101011;
    endcase
    if (k && x == 5'd28) begin
      six = 6'b001111;
      flip6 = 1'b1;
    end
    if (rd_in && flip6) six = ~six;

    // D.7 is balanced but still has two forms, so it keeps the running disparity
    rd_mid = (x == 5'd7 && !(k && x == 5'd28)) ? rd_in : (flip6 ? ~rd_in : rd_in);

    // 3b/4b, written for negative running disparity
    alt7 = k || (!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20))
             || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14));

    flip4 = 1'b1;
    if (k && x == 5'd28) begin
      case (y)
        3'd0: four = 4'b1011;
        3'd1: four = 4'b0110;
        3'd2: four = 4'b1010;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b0101;
        3'd6: four = 4'b1001;
        default: four = 4'b0111;
      endcase
    end else begin
      case (y)
        3'd0: four = 4'b1011;
        3'd1: begin four = 4'b1001; flip4 = 1'b0; end
        3'd2: begin four = 4'b0101; flip4 = 1'b0; end
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: begin four = 4'b1010; flip4 = 1'b0; end
        3'd6: begin four = 4'b0110; flip4 = 1'b0; end
        default: four = alt7 ? 4'b0111 : 4'b1110;
      endcase
    end
    if (rd_mid && flip4) four = ~four;

    // K28.1, .2, .5 and .6 and D.x.3 are balanced, the rest of the flipped forms are not
    rd_out = rd_mid;
    if (four == 4'b1011 || four == 4'b0100 || four == 4'b1101 || four == 4'b0010 ||
        four == 4'b1110 || four == 4'b0001 || four == 4'b0111 || four == 4'b1000)
      rd_out = ~rd_mid;

    for (int i = 0; i < 6; i++) code[i] = six[5-i];
    for (int i = 0; i < 4; i++) code[6+i] = four[3-i];
    return {rd_out, code};
  endfunction

endpackage
