// Output lane receiver for unit benches
module lane_receiver (
  input logic       lane_clk,
  input logic [3:0] lane_data,
  input logic       bunch_rst_n
);

  import link_encoder_pkg::*;

  logic [63:0] words [$];
  int          code_errors = 0;
  int          starts = 0;
  int          cut_words = 0;

  // Map each code to its byte, with 256 for K28.5 and -1 for no code
  int          byte_of [1024];

  initial begin
    logic [10:0] encoded;
    for (int code = 0; code < 1024; code++) begin
      byte_of[code] = -1;
    end
    for (int value = 0; value < 256; value++) begin
      for (int disparity = 0; disparity < 2; disparity++) begin
        encoded = encode(8'(value), 1'b0, 1'(disparity));
        byte_of[encoded[9:0]] = value;
      end
    end
    for (int disparity = 0; disparity < 2; disparity++) begin
      encoded = encode(8'hBC, 1'b1, 1'(disparity));
      byte_of[encoded[9:0]] = 256;
    end
  end

  // Shift in both edges, first bit after the rising edge
  logic [9:0] shift [4];
  int         bit_count = 0;
  logic [7:0] held [4][2];
  int         held_count = 0;
  realtime    last_edge = 0.0;

  always @(lane_clk) begin
    automatic bit restart = lane_clk && ($realtime - last_edge > 30.0);
    last_edge = $realtime;
    #1;

    // Take no bit at the edge of a bunch reset, which stops the lanes inside a character
    if (bunch_rst_n) begin
      receive(restart);
    end
  end

  task automatic receive(input bit restart);

    // Drop a word cut short by a stop, such as a bunch reset gives
    if (restart) begin
      starts++;
      bit_count = 0;
      if (held_count != 0) begin
        cut_words++;
      end
      held_count = 0;
    end

    for (int lane = 0; lane < 4; lane++) begin
      shift[lane] = {shift[lane][8:0], lane_data[lane]};
    end
    bit_count++;
    if (bit_count % 10 == 0) begin
      // The lanes send their characters together, so lane 0 tells data from K28.5 for all four
      for (int lane = 0; lane < 4; lane++) begin
        if (byte_of[shift[lane]] < 0 || (byte_of[shift[lane]] == 256) != (byte_of[shift[0]] == 256)) begin
          code_errors++;
        end
        if (byte_of[shift[0]] >= 0 && byte_of[shift[0]] < 256) begin
          held[lane][held_count] = 8'(byte_of[shift[lane]]);
        end
      end
      if (byte_of[shift[0]] >= 0 && byte_of[shift[0]] < 256) begin
        held_count++;
      end

      // Join two characters of each lane into a word
      if (held_count == 2) begin
        automatic logic [63:0] word;
        for (int lane = 0; lane < 4; lane++) begin
          word[16 * lane +: 16] = {held[lane][0], held[lane][1]};
        end
        words.push_back(word);
        held_count = 0;
      end
    end
  endtask

endmodule
