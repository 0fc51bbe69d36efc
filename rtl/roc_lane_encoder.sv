// Output lane encoder
module roc_lane_encoder (
  input  logic        clk_bunch_root,
  input  logic [2:0]  bunch_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        pop,

  output logic [3:0]  lane_data,
  output logic        lane_clk,
  output logic        lanes_running_bunch
);

  localparam logic [7:0] COMMA_BYTE  = 8'hBC;
  localparam logic [2:0] LAST_PAIR   = 3'd4;
  localparam logic [2:0] IDLE_LIMIT  = 3'd4;

  // Lane control, triplicated
  logic       running;
  logic [2:0] pair;
  logic       second_pending;
  logic       preamble;
  logic [2:0] idle_count;
  logic       running_next;
  logic [2:0] pair_next;
  logic       second_pending_next;
  logic       preamble_next;
  logic [2:0] idle_count_next;
  logic       control_update;

  roc_tmr_reg #(
    .WIDTH (9)
  ) u_control (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (control_update),
    .next_value  ({running_next, pair_next, second_pending_next, preamble_next, idle_count_next}),
    .value       ({running, pair, second_pending, preamble, idle_count}),
    .disagree    ()
  );

  // Choose the next character at each character boundary
  logic start;
  logic boundary;
  logic send_comma;
  logic send_upper;
  logic send_lower;
  logic stop;

  assign start = !running && word_valid;
  assign boundary = running && pair == LAST_PAIR;
  assign send_upper = boundary && !preamble && !second_pending && word_valid;
  assign send_lower = boundary && !preamble && second_pending;
  assign stop = boundary && !preamble && !second_pending && !word_valid && idle_count == IDLE_LIMIT;
  assign send_comma = start || (boundary && !send_upper && !send_lower && !stop);
  assign pop = send_upper;
  assign control_update = running || start;

  always_comb begin
    running_next = running;
    pair_next = pair + 3'd1;
    second_pending_next = second_pending;
    preamble_next = preamble;
    idle_count_next = idle_count;
    if (start) begin
      running_next = 1'b1;
      pair_next = 3'd0;
      second_pending_next = 1'b0;
      preamble_next = 1'b1;
      idle_count_next = 3'd0;
    end else if (boundary) begin
      pair_next = 3'd0;
      preamble_next = 1'b0;
      if (stop) begin
        running_next = 1'b0;
      end else if (send_upper) begin
        second_pending_next = 1'b1;
        idle_count_next = 3'd0;
      end else if (send_lower) begin
        second_pending_next = 1'b0;
      end else if (!preamble) begin
        idle_count_next = idle_count + 3'd1;
      end
    end
  end

  // Gate the lane logic and the output stages while stopped
  logic sending;
  logic sending_tail;
  logic lane_enable;
  logic clk_lane;
  logic clk_output;

  assign lane_enable = running || start || sending || sending_tail;

  roc_clock_gate u_lane_gate (
    .clk         (clk_bunch_root),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  roc_clock_gate u_output_gate (
    .clk         (clk_bunch_root),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // Keep the output stages clocked until they hold zeros
  always_ff @(posedge clk_lane or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      sending      <= 1'b0;
      sending_tail <= 1'b0;
    end else begin
      sending      <= (running && !stop) || start;
      sending_tail <= sending;
    end
  end

  assign lanes_running_bunch = sending;

  // Encode and serialize each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] upper_byte;
    logic [7:0] lower_byte;
    logic [7:0] held_byte;
    logic [7:0] character;
    logic [9:0] code;
    logic       disparity;
    logic       disparity_next;
    logic [9:0] shift;

    assign upper_byte = word[16 * lane + 15 -: 8];
    assign lower_byte = word[16 * lane + 7 -: 8];

    always_comb begin
      if (send_upper) begin
        character = upper_byte;
      end else if (send_lower) begin
        character = held_byte;
      end else begin
        character = COMMA_BYTE;
      end
    end

    // Restart every lane at negative disparity
    roc_8b10b_encoder u_encoder (
      .data           (character),
      .control        (send_comma),
      .disparity      (disparity && !start),
      .code           (code),
      .disparity_next (disparity_next)
    );

    // Hold the lower byte and the disparity
    // Clocked from the bunch root with the lane enable folded in, so that their clock gates do not
    // stand below the lane gate and lengthen the bunch tree
    always_ff @(posedge clk_bunch_root or negedge bunch_rst_n[0]) begin
      if (!bunch_rst_n[0]) begin
        held_byte <= '0;
        disparity <= 1'b0;
      end else begin
        if (lane_enable && send_upper) begin
          held_byte <= lower_byte;
        end
        if (lane_enable && (send_comma || send_upper || send_lower)) begin
          disparity <= disparity_next;
        end
      end
    end

    // Load or shift the serializer
    always_ff @(posedge clk_lane or negedge bunch_rst_n[0]) begin
      if (!bunch_rst_n[0]) begin
        shift <= '0;
      end else if (send_comma || send_upper || send_lower) begin
        shift <= code;
      end else begin
        shift <= {shift[7:0], 2'b00};
      end
    end

    roc_ddr_out u_output (
      .clk       (clk_output),
      .rst_n     (bunch_rst_n[0]),
      .rise_data (shift[9]),
      .fall_data (shift[8]),
      .data_out  (lane_data[lane])
    );
  end

  // Forward the clock through an identical stage
  roc_ddr_out u_clock_output (
    .clk       (clk_output),
    .rst_n     (bunch_rst_n[0]),
    .rise_data (sending),
    .fall_data (1'b0),
    .data_out  (lane_clk)
  );

endmodule
