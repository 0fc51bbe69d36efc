// Output lane receiver
module roc_tb_lanes (
  input logic       lane_clk,
  input logic [3:0] lane_data,
  input logic       running,
  input logic       tolerant
);

  import roc_tb_pkg::*;

  logic [9:0] shift [4];
  logic [7:0] held [4];
  bit         negative [4];
  bit         aligned = 0;
  bit         half = 0;
  int         bit_count = 0;
  int         comma_run = 0;
  int         since_start = 0;
  int         starts = 0;
  int         characters = 0;
  realtime    last_edge = 0.0;
  logic       last_level = 1'b0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      shift[lane] = '0;
      held[lane] = '0;
      negative[lane] = 1;
    end
  end

  function automatic void complain(string message);
    if (!tolerant) begin
      fail(message);
    end
  endfunction

  // Lanes stopped between the previous edge and this one
  function automatic void stopped();
    if (aligned) begin
      if (last_level != 1'b0) begin
        complain("lane_clk stopped high");
      end
      if (bit_count != 0 || half) begin
        complain($sformatf("lanes stopped inside a %s", half ? "word" : "character"));
      end
      if (comma_run < 4) begin
        complain($sformatf("lanes stopped after %0d K28.5 characters", comma_run));
      end
    end
    aligned = 0;
    half = 0;
    for (int lane = 0; lane < 4; lane++) begin
      shift[lane] = '0;
    end
  endfunction

  function automatic void character();
    logic [10:0] entry;
    logic [63:0] word;
    int commas;
    commas = 0;
    characters++;
    for (int lane = 0; lane < 4; lane++) begin
      entry = decode_table[shift[lane]];
      if (!(negative[lane] ? entry[9] : entry[8])) begin
        complain($sformatf("lane %0d: code or disparity error on %010b", lane, shift[lane]));
      end
      if ($countones(shift[lane]) > 5) begin
        negative[lane] = 0;
      end else if ($countones(shift[lane]) < 5) begin
        negative[lane] = 1;
      end
      commas += entry[10] ? 1 : 0;
    end
    if (commas == 4) begin
      if (half) begin
        complain("K28.5 between the two characters of a word");
        half = 0;
      end
      comma_run++;
      since_start++;
      return;
    end
    if (commas != 0) begin
      complain("lanes out of step: K28.5 on some lanes only");
      return;
    end
    if (since_start < 2) begin
      complain($sformatf("lanes started with %0d K28.5 characters", since_start));
    end
    comma_run = 0;
    since_start++;
    if (!half) begin
      for (int lane = 0; lane < 4; lane++) begin
        held[lane] = decode_table[shift[lane]][7:0];
      end
      half = 1;
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      word[16 * lane +: 16] = {held[lane], decode_table[shift[lane]][7:0]};
    end
    half = 0;
    check_word(word);
  endfunction

  // Sample with a copy of lane_clk delayed by a quarter period
  always @(lane_clk) begin
    if (running) begin
      if (last_edge > 0.0 && $realtime - last_edge > 20.0) begin
        stopped();
      end
      last_edge = $realtime;
      last_level = lane_clk;
      #6;
      for (int lane = 0; lane < 4; lane++) begin
        shift[lane] = {shift[lane][8:0], lane_data[lane]};
      end
      if (!aligned && shift[0] == shift[1] && shift[0] == shift[2] && shift[0] == shift[3]
          && (shift[0] == COMMA_NEGATIVE || shift[0] == COMMA_POSITIVE)) begin
        if (shift[0] != COMMA_NEGATIVE) begin
          complain("lanes started at positive running disparity");
        end
        aligned = 1;
        bit_count = 0;
        comma_run = 1;
        since_start = 1;
        starts++;
        for (int lane = 0; lane < 4; lane++) begin
          negative[lane] = shift[0] != COMMA_NEGATIVE;
        end
      end else if (aligned) begin
        bit_count++;
        if (bit_count == 10) begin
          bit_count = 0;
          character();
        end
      end
    end
  end

endmodule
