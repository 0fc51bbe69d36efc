// Reference 8b/10b encoder for the link tests
package link_encoder_pkg;

  // Encode one character and return {disparity after, code}
  function automatic logic [10:0] encode(input logic [7:0] value, input logic is_control, input logic disparity);
    logic [5:0] negative_six [32];
    logic [5:0] six;
    logic [3:0] four;
    logic       middle;
    logic [4:0] x;
    logic [2:0] y;
    logic       alternate;
    negative_six = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
                     6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
                     6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
                     6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    x = value[4:0];
    y = value[7:5];
    six = (is_control && x == 5'd28) ? 6'b001111 : negative_six[x];
    if ($countones(six) != 3 || six == 6'b111000) begin
      if (disparity) six = ~six;
    end
    middle = ($countones(six) == 3) ? disparity : ($countones(six) > 3);
    alternate = is_control ||
                (!middle && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                (middle && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    case (y)
      3'd0: four = 4'b1011;
      3'd1: four = (is_control && middle) ? 4'b1001 : (is_control ? 4'b0110 : 4'b1001);
      3'd2: four = (is_control && !middle) ? 4'b1010 : 4'b0101;
      3'd3: four = 4'b1100;
      3'd4: four = 4'b1101;
      3'd5: four = (is_control && !middle) ? 4'b0101 : 4'b1010;
      3'd6: four = (is_control && !middle) ? 4'b1001 : 4'b0110;
      default: four = alternate ? 4'b0111 : 4'b1110;
    endcase
    if ((y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7) && middle) four = ~four;
    encode = {middle ^ ($countones(four) != 2), six, four};
  endfunction

endpackage
