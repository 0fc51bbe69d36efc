// 8b/10b character decoder
module roc_8b10b_decoder (
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  // Bits arrive as abcdei fghj with a in bit 9. A disparity of 1 is positive.
  logic [5:0] six;
  logic [3:0] four;
  logic [3:0] four_lookup;

  logic [4:0] value_six;
  logic       valid_six;
  logic       needs_negative_six;
  logic       needs_positive_six;
  logic       sets_disparity_six;
  logic       disparity_after_six;
  logic       disparity_middle;

  logic [2:0] value_four;
  logic       valid_four;
  logic       needs_negative_four;
  logic       needs_positive_four;
  logic       sets_disparity_four;
  logic       disparity_after_four;

  logic       comma_six;
  logic       alternate_seven;
  logic       primary_seven;
  logic       ends_in_ones;
  logic       ends_in_zeros;
  logic       control_seven;

  assign six  = code[9:4];
  assign four = code[3:0];

  // Decode the 6b sub-block
  always_comb begin
    valid_six           = 1'b1;
    needs_negative_six  = 1'b0;
    needs_positive_six  = 1'b0;
    sets_disparity_six  = 1'b0;
    disparity_after_six = 1'b0;
    value_six           = 5'd0;
    unique case (six)
      6'b100111: begin value_six = 5'd0;  needs_negative_six = 1'b1; end
      6'b011000: begin value_six = 5'd0;  needs_positive_six = 1'b1; end
      6'b011101: begin value_six = 5'd1;  needs_negative_six = 1'b1; end
      6'b100010: begin value_six = 5'd1;  needs_positive_six = 1'b1; end
      6'b101101: begin value_six = 5'd2;  needs_negative_six = 1'b1; end
      6'b010010: begin value_six = 5'd2;  needs_positive_six = 1'b1; end
      6'b110001: value_six = 5'd3;
      6'b110101: begin value_six = 5'd4;  needs_negative_six = 1'b1; end
      6'b001010: begin value_six = 5'd4;  needs_positive_six = 1'b1; end
      6'b101001: value_six = 5'd5;
      6'b011001: value_six = 5'd6;
      6'b111000: begin value_six = 5'd7;  needs_negative_six = 1'b1; end
      6'b000111: begin value_six = 5'd7;  needs_positive_six = 1'b1; end
      6'b111001: begin value_six = 5'd8;  needs_negative_six = 1'b1; end
      6'b000110: begin value_six = 5'd8;  needs_positive_six = 1'b1; end
      6'b100101: value_six = 5'd9;
      6'b010101: value_six = 5'd10;
      6'b110100: value_six = 5'd11;
      6'b001101: value_six = 5'd12;
      6'b101100: value_six = 5'd13;
      6'b011100: value_six = 5'd14;
      6'b010111: begin value_six = 5'd15; needs_negative_six = 1'b1; end
      6'b101000: begin value_six = 5'd15; needs_positive_six = 1'b1; end
      6'b011011: begin value_six = 5'd16; needs_negative_six = 1'b1; end
      6'b100100: begin value_six = 5'd16; needs_positive_six = 1'b1; end
      6'b100011: value_six = 5'd17;
      6'b010011: value_six = 5'd18;
      6'b110010: value_six = 5'd19;
      6'b001011: value_six = 5'd20;
      6'b101010: value_six = 5'd21;
      6'b011010: value_six = 5'd22;
      6'b111010: begin value_six = 5'd23; needs_negative_six = 1'b1; end
      6'b000101: begin value_six = 5'd23; needs_positive_six = 1'b1; end
      6'b110011: begin value_six = 5'd24; needs_negative_six = 1'b1; end
      6'b001100: begin value_six = 5'd24; needs_positive_six = 1'b1; end
      6'b100110: value_six = 5'd25;
      6'b010110: value_six = 5'd26;
      6'b110110: begin value_six = 5'd27; needs_negative_six = 1'b1; end
      6'b001001: begin value_six = 5'd27; needs_positive_six = 1'b1; end
      6'b001110: value_six = 5'd28;
      6'b101110: begin value_six = 5'd29; needs_negative_six = 1'b1; end
      6'b010001: begin value_six = 5'd29; needs_positive_six = 1'b1; end
      6'b011110: begin value_six = 5'd30; needs_negative_six = 1'b1; end
      6'b100001: begin value_six = 5'd30; needs_positive_six = 1'b1; end
      6'b101011: begin value_six = 5'd31; needs_negative_six = 1'b1; end
      6'b010100: begin value_six = 5'd31; needs_positive_six = 1'b1; end
      6'b001111: begin value_six = 5'd28; needs_negative_six = 1'b1; end
      6'b110000: begin value_six = 5'd28; needs_positive_six = 1'b1; end
      default:   valid_six = 1'b0;
    endcase

    // Blocks 111000 and 000111 keep the disparity
    if (six == 6'b111000 || six == 6'b000111) begin
      sets_disparity_six  = 1'b1;
      disparity_after_six = six[0];
    end else if (needs_negative_six || needs_positive_six) begin
      sets_disparity_six  = 1'b1;
      disparity_after_six = needs_negative_six;
    end
  end

  assign disparity_middle = sets_disparity_six ? disparity_after_six : disparity_in;

  // Swap the balanced 4b codes of K28 at positive disparity
  assign comma_six = (six == 6'b001111) || (six == 6'b110000);

  always_comb begin
    four_lookup = four;
    if (six == 6'b110000 && (four == 4'b1001 || four == 4'b0101 || four == 4'b1010 || four == 4'b0110)) begin
      four_lookup = ~four;
    end
  end

  // Decode the 4b sub-block
  always_comb begin
    valid_four           = 1'b1;
    needs_negative_four  = 1'b0;
    needs_positive_four  = 1'b0;
    sets_disparity_four  = 1'b0;
    disparity_after_four = 1'b0;
    value_four           = 3'd0;
    unique case (four_lookup)
      4'b1011: begin value_four = 3'd0; needs_negative_four = 1'b1; end
      4'b0100: begin value_four = 3'd0; needs_positive_four = 1'b1; end
      4'b1001: value_four = 3'd1;
      4'b0101: value_four = 3'd2;
      4'b1100: begin value_four = 3'd3; needs_negative_four = 1'b1; end
      4'b0011: begin value_four = 3'd3; needs_positive_four = 1'b1; end
      4'b1101: begin value_four = 3'd4; needs_negative_four = 1'b1; end
      4'b0010: begin value_four = 3'd4; needs_positive_four = 1'b1; end
      4'b1010: value_four = 3'd5;
      4'b0110: value_four = 3'd6;
      4'b1110: begin value_four = 3'd7; needs_negative_four = 1'b1; end
      4'b0001: begin value_four = 3'd7; needs_positive_four = 1'b1; end
      4'b0111: begin value_four = 3'd7; needs_negative_four = 1'b1; end
      4'b1000: begin value_four = 3'd7; needs_positive_four = 1'b1; end
      default: valid_four = 1'b0;
    endcase

    if (four_lookup == 4'b1100 || four_lookup == 4'b0011) begin
      sets_disparity_four  = 1'b1;
      disparity_after_four = four_lookup[0];
    end else if (needs_negative_four || needs_positive_four) begin
      sets_disparity_four  = 1'b1;
      disparity_after_four = needs_negative_four;
    end
  end

  assign disparity_out = sets_disparity_four ? disparity_after_four : disparity_middle;

  // Check primary and alternate D.x.7
  assign alternate_seven = (four == 4'b0111) || (four == 4'b1000);
  assign primary_seven   = (four == 4'b1110) || (four == 4'b0001);
  assign ends_in_ones    = (six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011);
  assign ends_in_zeros   = (six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100);
  assign control_seven   = alternate_seven &&
                           (value_six == 5'd23 || value_six == 5'd27 || value_six == 5'd29 || value_six == 5'd30) &&
                           (needs_negative_six || needs_positive_six);

  assign control = comma_six || control_seven;

  assign code_error = !valid_six || !valid_four ||
                      (alternate_seven && !comma_six && !control_seven &&
                       !((four == 4'b0111) && ends_in_ones) && !((four == 4'b1000) && ends_in_zeros)) ||
                      (primary_seven && (comma_six || ((four == 4'b1110) && ends_in_ones) ||
                                         ((four == 4'b0001) && ends_in_zeros)));

  assign disparity_error = (needs_negative_six && disparity_in) ||
                           (needs_positive_six && !disparity_in) ||
                           (needs_negative_four && disparity_middle) ||
                           (needs_positive_four && !disparity_middle);

  assign data = {value_four, value_six};

endmodule
