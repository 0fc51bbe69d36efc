// Front-end link receiver
module roc_link_receiver (
  input  logic        clk_bunch_root,
  input  logic        clk_link,
  input  logic [2:0]  rst_n,
  input  logic        scan_en,
  input  logic [1:0]  link_data,
  input  logic        link_active,
  input  logic        link_awake,

  output logic        wake,
  output logic        aligned,
  output logic        last_character,
  output logic        realigned,
  output logic        link_error,
  output logic        stamp_valid,
  output logic [7:0]  stamp,
  output logic        hit_valid,
  output logic [31:0] hit
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1100000101;

  typedef struct packed {
    logic       aligned;
    logic       candidate;
    logic       offset;
    logic [2:0] phase;
    logic [1:0] index;
    logic       dozing;
  } align_state_t;

  logic [1:0]   capture_q;
  logic [9:0]   shift_q;
  logic [10:0]  stream;
  logic         idle_continues;

  align_state_t state;
  align_state_t state_next;
  logic         state_disagree;

  logic [2:0]   recovered_phase;
  logic         recovered_disparity;
  logic [2:0]   phase_now;
  logic         disparity_now;
  logic         boundary;
  logic [1:0]   comma_at;
  logic [9:0]   character;
  logic         decoder_hold;
  logic [9:0]   decoder_code;
  logic         decoded_control;
  logic         decoded_code_error;
  logic         decoded_disparity_error;
  logic         decoded_disparity_out;
  logic         character_comma;

  logic [7:0]   data;
  logic         control;
  logic         code_error;
  logic         disparity_error;
  logic         disparity_out;
  logic         character_bad;
  logic         character_data;

  logic         disparity_q;
  logic         previous_comma_q;
  logic [23:0]  word_q;
  logic         word_bad_q;
  logic [1:0]   error_count_q;
  logic [5:0]   window_count_q;

  logic         stray_comma;
  logic         error_limit;
  logic         lose_alignment;
  logic         doze_entry;
  logic         state_clear;

  // Sample and shift the link
  always_ff @(posedge clk_bunch_root or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      capture_q <= '0;
      shift_q   <= '0;
    end else begin
      capture_q <= link_data;
      shift_q   <= {shift_q[7:0], capture_q};
    end
  end

  // The newest bit is stream[0], and link_data[1] is the earlier bit of a pair
  assign stream = {shift_q[8:0], capture_q};

  // An idle link repeats K28.5 with alternating disparity, so every bit is the
  // complement of the bit ten places earlier. While that holds after a K28.5 at
  // the aligned phase, the rest of the receiver stays stopped.
  assign idle_continues = (capture_q[1] != shift_q[9]) && (capture_q[0] != shift_q[8]);

  // Recover phase and disparity after a stop
  always_comb begin
    recovered_phase     = 3'd0;
    recovered_disparity = 1'b0;
    if (!state.offset) begin
      unique case (shift_q[9:6])
        4'b0100: {recovered_phase, recovered_disparity} = {3'd0, 1'b0};
        4'b1011: {recovered_phase, recovered_disparity} = {3'd0, 1'b1};
        4'b1100: {recovered_phase, recovered_disparity} = {3'd1, 1'b0};
        4'b0011: {recovered_phase, recovered_disparity} = {3'd1, 1'b1};
        4'b0000: {recovered_phase, recovered_disparity} = {3'd2, 1'b0};
        4'b1111: {recovered_phase, recovered_disparity} = {3'd2, 1'b1};
        4'b0001: {recovered_phase, recovered_disparity} = {3'd3, 1'b0};
        4'b1110: {recovered_phase, recovered_disparity} = {3'd3, 1'b1};
        4'b0101: {recovered_phase, recovered_disparity} = {3'd4, 1'b0};
        4'b1010: {recovered_phase, recovered_disparity} = {3'd4, 1'b1};
        default: {recovered_phase, recovered_disparity} = {3'd0, 1'b0};
      endcase
    end else begin
      unique case (shift_q[9:6])
        4'b1001: {recovered_phase, recovered_disparity} = {3'd0, 1'b0};
        4'b0110: {recovered_phase, recovered_disparity} = {3'd0, 1'b1};
        4'b1000: {recovered_phase, recovered_disparity} = {3'd1, 1'b0};
        4'b0111: {recovered_phase, recovered_disparity} = {3'd1, 1'b1};
        4'b0000: {recovered_phase, recovered_disparity} = {3'd2, 1'b0};
        4'b1111: {recovered_phase, recovered_disparity} = {3'd2, 1'b1};
        4'b0010: {recovered_phase, recovered_disparity} = {3'd3, 1'b0};
        4'b1101: {recovered_phase, recovered_disparity} = {3'd3, 1'b1};
        4'b1010: {recovered_phase, recovered_disparity} = {3'd4, 1'b0};
        4'b0101: {recovered_phase, recovered_disparity} = {3'd4, 1'b1};
        default: {recovered_phase, recovered_disparity} = {3'd0, 1'b0};
      endcase
    end
  end

  assign phase_now     = state.dozing ? recovered_phase : state.phase;
  assign disparity_now = state.dozing ? recovered_disparity : disparity_q;

  // Find commas at both offsets
  assign comma_at[0] = (stream[9:0] == COMMA_NEGATIVE) || (stream[9:0] == COMMA_POSITIVE);
  assign comma_at[1] = (stream[10:1] == COMMA_NEGATIVE) || (stream[10:1] == COMMA_POSITIVE);

  assign boundary        = (state.aligned || state.candidate) && (phase_now == 3'd0);
  assign character       = state.offset ? stream[10:1] : stream[9:0];
  assign character_comma = comma_at[state.offset];

  // Hold the decoder input while the link dozes
  // Every boundary character of a dozing link is a K28.5 that follows the running disparity, so its
  // decoded flags are given directly. Without the hold, the idle stream toggles the decoder and the
  // hit word behind it in every bunch cycle.
  assign decoder_hold = state.dozing && idle_continues;
  assign decoder_code = decoder_hold ? '0 : character;

  roc_8b10b_decoder u_decoder (
    .code            (decoder_code),
    .disparity_in    (disparity_now),
    .data            (data),
    .control         (decoded_control),
    .code_error      (decoded_code_error),
    .disparity_error (decoded_disparity_error),
    .disparity_out   (decoded_disparity_out)
  );

  assign control         = decoder_hold || decoded_control;
  assign code_error      = !decoder_hold && decoded_code_error;
  assign disparity_error = !decoder_hold && decoded_disparity_error;
  assign disparity_out   = decoder_hold ? !disparity_now : decoded_disparity_out;

  assign character_bad  = code_error || disparity_error || (control && !character_comma);
  assign character_data = !control && !code_error && !disparity_error;

  // Check the aligned stream
  assign stray_comma    = state.aligned && (comma_at != 2'b00) && !(boundary && character_comma);
  assign error_limit    = state.aligned && boundary && character_bad && (error_count_q == 2'd3) &&
                          (window_count_q != 6'd63);
  assign lose_alignment = stray_comma || error_limit;

  // Stay awake while an error window is open, so that idle characters count toward its 64
  assign doze_entry = state.aligned && boundary && character_comma && !character_bad && previous_comma_q &&
                      (state.index == 2'd0) && idle_continues && (error_count_q == 2'd0);

  assign state_clear = !state.aligned && !state.candidate && !state.dozing && (state.index == 2'd0);

  always_comb begin
    state_next        = state;
    state_next.phase  = (phase_now == 3'd4) ? 3'd0 : phase_now + 3'd1;
    state_next.dozing = doze_entry || (state.dozing && idle_continues);

    if (!link_active) begin
      state_next = '0;
    end else if (!state.aligned) begin
      if (state.candidate && boundary && character_comma) begin
        state_next.aligned   = 1'b1;
        state_next.candidate = 1'b0;
        state_next.index     = 2'd0;
      end else if (comma_at != 2'b00) begin
        state_next.candidate = 1'b1;
        state_next.offset    = comma_at[1];
        state_next.phase     = 3'd1;
      end
    end else if (lose_alignment) begin
      state_next.aligned   = 1'b0;
      state_next.index     = 2'd0;
      state_next.dozing    = 1'b0;
      state_next.candidate = comma_at != 2'b00;
      state_next.offset    = comma_at[1];
      state_next.phase     = 3'd1;
    end else if (boundary) begin
      if (character_comma) begin
        state_next.index = 2'd0;
      end else begin
        state_next.index = state.index + 2'd1;
      end
    end
  end

  // Triplicate the alignment state
  roc_tmr_reg #(
    .WIDTH ($bits(align_state_t))
  ) u_state (
    .clk         (clk_bunch_root),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .update      (wake),
    .next_value  (state_next),
    .value       (state),
    .disagree    (state_disagree)
  );

  // Wake the gated part
  assign wake = link_active ? (!state.aligned || !state.dozing || !idle_continues || state_disagree) :
                              (!state_clear || state_disagree);

  // Track disparity
  always_ff @(posedge clk_link or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      disparity_q <= 1'b0;
    end else if (!state.aligned || lose_alignment) begin
      if (comma_at != 2'b00) begin
        disparity_q <= !(comma_at[1] ? stream[10] : stream[9]);
      end
    end else if (boundary) begin
      disparity_q <= disparity_out;
    end else if (state.dozing) begin
      disparity_q <= recovered_disparity;
    end
  end

  // Count errors in their window
  // These registers and the word below are clocked from the bunch root, with the link's wake in their
  // enables. Clock gates below the link gate put a second gate level in the bunch tree, which kept its
  // insertion above 3.5 ns.
  always_ff @(posedge clk_bunch_root or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      previous_comma_q <= 1'b0;
      error_count_q    <= '0;
      window_count_q   <= '0;
    end else if (link_awake && (!state.aligned || lose_alignment)) begin
      previous_comma_q <= 1'b1;
      error_count_q    <= '0;
      window_count_q   <= '0;
    end else if (link_awake && boundary) begin
      previous_comma_q <= character_comma;
      if (error_count_q == 2'd0) begin
        window_count_q <= '0;
        error_count_q  <= {1'b0, character_bad};
      end else if (window_count_q == 6'd63) begin
        window_count_q <= '0;
        error_count_q  <= {1'b0, character_bad};
      end else begin
        window_count_q <= window_count_q + 6'd1;
        error_count_q  <= error_count_q + {1'b0, character_bad};
      end
    end
  end

  // Assemble hit words
  always_ff @(posedge clk_bunch_root or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      word_q     <= '0;
      word_bad_q <= 1'b0;
    end else if (link_awake && state.aligned && !lose_alignment && boundary && !character_comma) begin
      word_q <= {word_q[15:0], data};
      if (state.index == 2'd0) begin
        word_bad_q <= character_bad;
      end else begin
        word_bad_q <= word_bad_q || character_bad;
      end
    end
  end

  assign aligned        = state.aligned;
  assign last_character = link_active && state.aligned && (state.index == 2'd3);
  assign realigned      = state.candidate && boundary && character_comma && link_active && !state.aligned;
  assign link_error     = link_active && state.aligned &&
                          (lose_alignment || (boundary && character_bad) ||
                           (boundary && character_comma && state.index != 2'd0));
  assign stamp_valid    = link_active && state.aligned && !lose_alignment && boundary && character_data &&
                          (state.index == 2'd0);
  assign stamp          = data;
  assign hit_valid      = link_active && state.aligned && !lose_alignment && boundary && character_data &&
                          (state.index == 2'd3) && !word_bad_q;
  assign hit            = {word_q, data};

endmodule
