// Link FIFO write side
module roc_link_write (
  input  logic        clk_bunch_root,
  input  logic        clk_link,
  input  logic [2:0]  rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        clear,
  input  logic [15:0] crossing_bunch,
  input  logic [2:0]  bcr_count_bunch,

  input  logic        stamp_valid,
  input  logic [7:0]  stamp,
  input  logic        hit_valid,
  input  logic [31:0] hit,
  input  logic        realigned,
  input  logic        last_character,
  input  logic        receiver_error,
  input  logic        link_awake,

  input  logic [9:0]  read_gray_sync,
  output logic [2:0][9:0] write_gray_copy,
  output logic        write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,

  output logic        wake,
  output logic        attention_q,
  output logic        error_toggle_q,
  output logic        overflow_toggle_q
);

  logic [9:0]  write_gray;
  logic [9:0]  pointer_copy [3];
  logic [9:0]  pointer_vote [3];
  logic [9:0]  write_binary;
  logic [9:0]  write_gray_increment;
  logic [9:0]  write_gray_next;
  logic        pointer_update;
  logic        full;

  logic [7:0]  epoch_q;
  logic [2:0]  bcr_count_q;
  logic        marker_needed_q;
  logic        drop_word_q;
  logic [1:0]  event_hold_q;
  logic [1:0]  error_hold_q;

  logic [7:0]  upper;
  logic        marker_parity;
  logic        marker_needed;
  logic        write_marker;
  logic        marker_dropped;
  logic        reserved;
  logic        write_hit;
  logic        overflow;
  logic        link_error;
  logic        error_report;

  // Convert the Gray write pointer
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_binary[i] = ^(write_gray >> i);
    end
  end

  assign write_gray_increment = (write_binary + 10'd1) ^ ((write_binary + 10'd1) >> 1);
  assign pointer_update       = write_enable || clear;
  assign write_gray_next      = clear ? '0 : write_gray_increment;

  // Triplicate the pointer. Each copy launches into its own synchronizer in the core.
  // No reset reaches the copies. The pointer is emptied only once the core side has taken the flush,
  // so a bunch reset never shows the core a pointer value that was not written.
  for (genvar copy = 0; copy < 3; copy++) begin : g_pointer
    roc_tmr_copy #(
      .WIDTH (10)
    ) u_copy (
      .clk         (clk_bunch_root),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .update      (pointer_update),
      .next_value  (write_gray_next),
      .sibling_a   (pointer_copy[(copy + 1) % 3]),
      .sibling_b   (pointer_copy[(copy + 2) % 3]),
      .copy_q      (pointer_copy[copy]),
      .vote        (pointer_vote[copy]),
      .disagree    ()
    );
  end

  assign write_gray      = pointer_vote[0];
  assign write_gray_copy = {pointer_copy[2], pointer_copy[1], pointer_copy[0]};

  assign full = (write_gray[9:8] == ~read_gray_sync[9:8]) && (write_gray[7:0] == read_gray_sync[7:0]);

  // Extend the stamp
  // A BCR starts a new count, so the first hit after it gets a marker of its own even when the upper
  // bits are unchanged.
  assign upper         = crossing_bunch[15:8] - {7'd0, stamp > crossing_bunch[7:0]};
  assign marker_needed = marker_needed_q || ({bcr_count_bunch, upper} != {bcr_count_q, epoch_q});
  assign marker_parity = ^{upper, bcr_count_bunch};

  // The marker is written with the first character of a word, so that the hit itself is
  // written as its last character is decoded and reaches the core side sooner.
  assign write_marker   = stamp_valid && marker_needed && !full && !flush;
  assign marker_dropped = stamp_valid && marker_needed && full;
  assign reserved       = &hit[23:4];
  assign write_hit      = hit_valid && !reserved && !drop_word_q && !full && !flush;
  assign overflow       = hit_valid && !reserved && (drop_word_q || full) && !flush;
  assign link_error     = receiver_error || (hit_valid && reserved);

  // Flip the error toggle at most once in four crossings, merging the errors in between. Two flips in
  // consecutive crossings, as a bit slip gives, cancel before the monitor clock opens to sample them.
  assign error_report = link_error && (error_hold_q == 2'd0);

  assign write_enable  = write_marker || write_hit;
  assign write_address = write_binary[8:0];
  assign write_data    = write_marker ? {upper, 20'hFFFFF, marker_parity, bcr_count_bunch} : hit;

  // Hold the epoch and the BCR count of the last marker
  // Clocked from the bunch root with the link's wake in its enable, so that no gate stands below the
  // link gate
  always_ff @(posedge clk_bunch_root or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      epoch_q     <= '0;
      bcr_count_q <= '0;
    end else if (link_awake && write_marker) begin
      epoch_q     <= upper;
      bcr_count_q <= bcr_count_bunch;
    end
  end

  // Track markers and dropped words
  always_ff @(posedge clk_link or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      marker_needed_q <= 1'b1;
      drop_word_q     <= 1'b0;
    end else begin
      if (flush || realigned || marker_dropped) begin
        marker_needed_q <= 1'b1;
      end else if (write_marker) begin
        marker_needed_q <= 1'b0;
      end
      if (stamp_valid) begin
        drop_word_q <= marker_dropped;
      end
    end
  end

  // Raise attention from the last character of a word, before the pointer moves, and time the reports
  always_ff @(posedge clk_link or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      attention_q       <= 1'b1;
      event_hold_q      <= '0;
      error_hold_q      <= '0;
    end else begin
      attention_q  <= flush || last_character || ((pointer_update ? write_gray_next : write_gray) != read_gray_sync) ||
                      link_error || overflow || (event_hold_q != 2'd0);
      if (link_error || overflow) begin
        event_hold_q <= 2'd3;
      end else if (event_hold_q != 2'd0) begin
        event_hold_q <= event_hold_q - 2'd1;
      end
      if (error_report) begin
        error_hold_q <= 2'd3;
      end else if (error_hold_q != 2'd0) begin
        error_hold_q <= error_hold_q - 2'd1;
      end
    end
  end

  // Flip the event toggles
  // No reset reaches them, since a reset that flipped one would show the core an event. The flush clears
  // them once the core side has taken it, and the core ignores their changes while it is flushed.
  always_ff @(posedge clk_link) begin
    if (clear) begin
      error_toggle_q    <= 1'b0;
      overflow_toggle_q <= 1'b0;
    end else begin
      if (error_report) begin
        error_toggle_q <= !error_toggle_q;
      end
      if (overflow) begin
        overflow_toggle_q <= !overflow_toggle_q;
      end
    end
  end

  assign wake = flush || attention_q;

endmodule
