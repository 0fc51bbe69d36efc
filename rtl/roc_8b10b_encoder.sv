// 8b/10b encoder
module roc_8b10b_encoder (
  input  logic [7:0] data,
  input  logic       control,
  input  logic       disparity,
  output logic [9:0] code,
  output logic       disparity_next
);

  // Code bits run abcdei fghj from bit 9 down, so bit 9 is sent first.
  // A disparity of 1 means positive running disparity. K28.5 is the only
  // control character, and its fghj follows the K28 rule (complemented after
  // a negative 6b disparity), unlike the data table.

  logic [4:0] low_bits;
  logic [2:0] high_bits;
  logic [5:0] six_negative;
  logic [2:0] six_ones;
  logic       six_alternates;
  logic [5:0] six_code;
  logic       six_disparity;
  logic [3:0] four_negative;
  logic       four_alternates;
  logic       four_flip;
  logic [3:0] four_code;
  logic       use_alternate_seven;
  logic       comma;

  assign low_bits = data[4:0];
  assign high_bits = data[7:5];
  assign comma = control && data == 8'hBC;

  // Look up the 5b/6b code for negative disparity
  always_comb begin
    case (low_bits)
      5'd0:    six_negative = 6'b100111;
      5'd1:    six_negative = 6'b011101;
      5'd2:    six_negative = 6'b101101;
      5'd3:    six_negative = 6'b110001;
      5'd4:    six_negative = 6'b110101;
      5'd5:    six_negative = 6'b101001;
      5'd6:    six_negative = 6'b011001;
      5'd7:    six_negative = 6'b111000;
      5'd8:    six_negative = 6'b111001;
      5'd9:    six_negative = 6'b100101;
      5'd10:   six_negative = 6'b010101;
      5'd11:   six_negative = 6'b110100;
      5'd12:   six_negative = 6'b001101;
      5'd13:   six_negative = 6'b101100;
      5'd14:   six_negative = 6'b011100;
      5'd15:   six_negative = 6'b010111;
      5'd16:   six_negative = 6'b011011;
      5'd17:   six_negative = 6'b100011;
      5'd18:   six_negative = 6'b010011;
      5'd19:   six_negative = 6'b110010;
      5'd20:   six_negative = 6'b001011;
      5'd21:   six_negative = 6'b101010;
      5'd22:   six_negative = 6'b011010;
      5'd23:   six_negative = 6'b111010;
      5'd24:   six_negative = 6'b110011;
      5'd25:   six_negative = 6'b100110;
      5'd26:   six_negative = 6'b010110;
      5'd27:   six_negative = 6'b110110;
      5'd28:   six_negative = comma ? 6'b001111 : 6'b001110;
      5'd29:   six_negative = 6'b101110;
      5'd30:   six_negative = 6'b011110;
      default: six_negative = 6'b101011;
    endcase
  end

  // Complement unbalanced codes and D.07 at positive disparity
  assign six_ones = {2'b00, six_negative[5]} + {2'b00, six_negative[4]} + {2'b00, six_negative[3]}
                    + {2'b00, six_negative[2]} + {2'b00, six_negative[1]} + {2'b00, six_negative[0]};
  assign six_alternates = six_ones != 3'd3 || low_bits == 5'd7;
  assign six_code = disparity && six_alternates ? ~six_negative : six_negative;
  assign six_disparity = disparity ^ (six_negative != 6'b111000 && six_alternates);

  // Choose the alternate x.7 where the primary code would make a run of five
  assign use_alternate_seven = !control && high_bits == 3'd7
                               && (six_disparity ? (low_bits == 5'd11 || low_bits == 5'd13 || low_bits == 5'd14)
                                                 : (low_bits == 5'd17 || low_bits == 5'd18 || low_bits == 5'd20));

  // Look up the 3b/4b code for negative disparity
  always_comb begin
    case (high_bits)
      3'd0:    four_negative = 4'b1011;
      3'd1:    four_negative = 4'b1001;
      3'd2:    four_negative = 4'b0101;
      3'd3:    four_negative = 4'b1100;
      3'd4:    four_negative = 4'b1101;
      3'd5:    four_negative = 4'b1010;
      3'd6:    four_negative = 4'b0110;
      default: four_negative = use_alternate_seven ? 4'b0111 : 4'b1110;
    endcase
  end

  // Complement unbalanced codes and x.3 at positive disparity
  assign four_alternates = high_bits == 3'd0 || high_bits == 3'd3 || high_bits == 3'd4 || high_bits == 3'd7;
  assign four_flip = comma ? !six_disparity : six_disparity && four_alternates;
  assign four_code = four_flip ? ~four_negative : four_negative;

  assign code = {six_code, four_code};
  assign disparity_next = six_disparity ^ (high_bits == 3'd0 || high_bits == 3'd4 || high_bits == 3'd7);

endmodule
