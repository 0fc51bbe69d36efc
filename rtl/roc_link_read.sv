// Link FIFO read side and prefetch
module roc_link_read #(
  parameter int PREFETCH_DEPTH = 2
) (
  input  logic        clk_core_root,
  output logic        clk_unit,
  input  logic [2:0]  rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        clear,
  input  logic        crossing_fresh,
  input  logic        ram_busy,
  input  logic [9:0]  write_gray_sync,
  output logic [2:0][9:0] read_gray_copy,

  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic        read_issued_q,
  input  logic [31:0] read_data,

  input  logic        link_enable,
  input  logic [7:0]  epoch_core,
  input  logic [2:0]  bcr_count_core,
  input  logic        current_valid,
  input  logic [18:0] current_crossing,
  input  logic [18:0] expire_limit,
  input  logic        take,

  output logic        head_match,
  output logic        head_newer,
  output logic [31:0] head_hit,
  output logic [2:0]  head_age,
  output logic        buffered,
  output logic        expired,
  output logic        marker_error_q,

  input  logic        counter_clear,
  output logic [15:0] hit_count
);

  localparam int COUNT_WIDTH = $clog2(PREFETCH_DEPTH + 3);
  localparam int SLOT_WIDTH  = PREFETCH_DEPTH > 1 ? $clog2(PREFETCH_DEPTH) : 1;

  // Compare crossings, each with its BCR count above it
  // Crossings of one count compare modulo 2^16. A crossing of an older count is older than every
  // crossing of a newer one, so a hit from before a BCR expires and never completes a link for an
  // event after it.
  function automatic logic older(input logic [18:0] a, input logic [18:0] b);
    if (a[18:16] != b[18:16]) begin
      return 3'(a[18:16] - b[18:16]) >= 3'd4;
    end
    return (a[15:0] - b[15:0]) >= 16'h8000;
  endfunction

  logic [9:0]             read_gray;
  logic [9:0]             pointer_copy [3];
  logic [9:0]             pointer_vote [3];
  logic [9:0]             read_binary;
  logic [9:0]             read_gray_increment;
  logic [9:0]             read_gray_next;
  logic                   pointer_update;
  logic                   empty;

  logic                   captured_q;
  logic [COUNT_WIDTH-1:0] slot_count_q;
  logic [7:0]             epoch_q;
  logic [2:0]             bcr_count_q;
  logic [PREFETCH_DEPTH-1:0][7:0]  slot_epoch;
  logic [PREFETCH_DEPTH-1:0][2:0]  slot_bcr_count;
  logic [PREFETCH_DEPTH-1:0][31:0] slot_hit;

  logic                   capture_marker;
  logic                   capture_hit;
  logic [7:0]             epoch_lead;
  logic [2:0]             count_lead;
  logic                   marker_parity_error;
  logic                   count_ahead;
  logic                   marker_ahead;
  logic                   marker_accept;
  logic                   marker_newer;
  logic                   head_from_slot;
  logic                   head_valid;
  logic [18:0]            head_crossing;
  logic                   pop;
  logic                   slot_pop;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] freed;
  logic [SLOT_WIDTH-1:0]  write_slot_q;
  logic [SLOT_WIDTH-1:0]  read_slot_q;
  logic [SLOT_WIDTH-1:0]  write_slot_next;
  logic [SLOT_WIDTH-1:0]  read_slot_next;
  logic                   control_load;
  logic                   clk_control;
  logic                   clk_epoch;
  logic                   count_load;
  logic                   clk_count;
  logic [2:0]             pointer_disagree;
  logic                   head_expiring;
  logic                   pop_possible;
  logic                   unit_enable;

  // Gate the read side and the FIFO's core side
  // Every term is a held level. A take needs a current event and a head word, and an expiry a head
  // word at or past the limit, so the take decision of the group select never reaches this gate.
  assign pop_possible = head_valid && ((link_enable && current_valid) || head_expiring);
  assign unit_enable  = flush || read_issued_q || captured_q || marker_error_q || counter_clear ||
                        (!empty && occupancy < COUNT_WIDTH'(PREFETCH_DEPTH)) || pop_possible ||
                        (|pointer_disagree) || ram_busy;

  roc_clock_gate u_unit_gate (
    .clk         (clk_core_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // Convert the Gray read pointer
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      read_binary[i] = ^(read_gray >> i);
    end
  end

  assign read_gray_increment = (read_binary + 10'd1) ^ ((read_binary + 10'd1) >> 1);
  assign pointer_update      = read_enable || clear;
  assign read_gray_next      = clear ? '0 : read_gray_increment;

  // Triplicate the pointer. Each copy launches into its own synchronizer in the bunch domain.
  // No reset reaches the copies. The pointer is emptied only once the bunch side has taken the flush,
  // so a core reset never shows the bunch side a pointer value that was not read.
  for (genvar copy = 0; copy < 3; copy++) begin : g_pointer
    roc_tmr_copy #(
      .WIDTH (10)
    ) u_copy (
      .clk         (clk_unit),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .update      (pointer_update),
      .next_value  (read_gray_next),
      .sibling_a   (pointer_copy[(copy + 1) % 3]),
      .sibling_b   (pointer_copy[(copy + 2) % 3]),
      .copy_q      (pointer_copy[copy]),
      .vote        (pointer_vote[copy]),
      .disagree    (pointer_disagree[copy])
    );
  end

  assign read_gray      = pointer_vote[0];
  assign read_gray_copy = {pointer_copy[2], pointer_copy[1], pointer_copy[0]};

  assign empty        = (read_gray == write_gray_sync);
  assign read_address = read_binary[8:0];

  // Classify the captured word
  assign capture_marker = &read_data[23:4];
  assign capture_hit    = captured_q && !capture_marker;

  // Reject a marker whose epoch or BCR count is ahead of the crossing counter, or whose parity is
  // wrong. Only a corrupted SRAM word can carry one, and taking it would hold back the link's later
  // hits until they expire.
  // A marker of an older count comes from before a BCR and is taken, so that its hits expire. The
  // first marker after a BCR can reach this register before bcr_count_core shows the new count, so a
  // marker one count ahead is taken when its epoch is 0x00 or 0xFF, the only ones that it can carry
  // then.
  assign epoch_lead          = read_data[31:24] - epoch_core;
  assign count_lead          = read_data[2:0] - bcr_count_core;
  assign marker_parity_error = ^{read_data[31:24], read_data[3:0]};
  assign count_ahead         = (count_lead != 3'd0) && !count_lead[2]
                               && !(count_lead == 3'd1 && (read_data[31:24] == 8'h00 || read_data[31:24] == 8'hFF));
  assign marker_ahead        = marker_parity_error || count_ahead
                               || (count_lead == 3'd0 && (epoch_lead != 8'd0) && !epoch_lead[7]);
  assign marker_accept       = captured_q && capture_marker && !marker_ahead;

  // An accepted marker in the capture register gives the epoch of the hit behind it. When that
  // epoch is past the current crossing the link is complete already, and the group select moves
  // on in this cycle instead of waiting one for the hit.
  assign marker_newer = !flush && !head_from_slot && marker_accept
                        && older(current_crossing, {read_data[2:0], read_data[31:24], 8'h00});

  // Present the head word
  assign head_from_slot = (slot_count_q != '0);
  assign head_valid     = !flush && (head_from_slot || capture_hit);
  assign head_hit       = head_from_slot ? slot_hit[read_slot_q] : read_data;
  assign head_crossing  = {head_from_slot ? slot_bcr_count[read_slot_q] : bcr_count_q,
                           head_from_slot ? slot_epoch[read_slot_q] : epoch_q, head_hit[31:24]};

  assign head_match    = head_valid && link_enable && current_valid && (head_crossing == current_crossing);
  assign head_newer    = (head_valid && older(current_crossing, head_crossing)) || marker_newer;
  assign head_expiring = head_valid && older(head_crossing, expire_limit);
  assign expired       = head_expiring && !take;

  // Start every word at age 2, its age after the prefetch slot. A head word waits only behind earlier
  // words in the transport register, and it is not takeable before they leave.
  assign head_age = 3'd2;

  // Count tokens in flight and in slots
  // Every captured hit is written to the next slot, also one that is taken
  // from the capture register in the same cycle. The read slot then moves
  // past it, so the slot data never wait for the take decision.
  assign pop             = take || expired;
  assign slot_pop        = pop && head_from_slot;
  assign occupancy       = COUNT_WIDTH'(read_issued_q) + COUNT_WIDTH'(captured_q) + slot_count_q;
  assign freed           = COUNT_WIDTH'(captured_q && capture_marker) + COUNT_WIDTH'(pop);
  assign read_enable     = !flush && crossing_fresh && !empty && (occupancy - freed < COUNT_WIDTH'(PREFETCH_DEPTH));
  assign buffered        = !empty || read_issued_q || captured_q || head_from_slot;

  // Advance the ring pointers
  assign write_slot_next = (write_slot_q == SLOT_WIDTH'(PREFETCH_DEPTH - 1)) ? '0 : write_slot_q + SLOT_WIDTH'(1);
  assign read_slot_next  = (read_slot_q == SLOT_WIDTH'(PREFETCH_DEPTH - 1)) ? '0 : read_slot_q + SLOT_WIDTH'(1);

  // Update the read pipeline
  assign control_load = flush || read_enable || read_issued_q || captured_q || pop || marker_error_q;

  roc_clock_gate u_control_gate (
    .clk         (clk_unit),
    .enable      (control_load),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      read_issued_q  <= 1'b0;
      captured_q     <= 1'b0;
      slot_count_q   <= '0;
      write_slot_q   <= '0;
      read_slot_q    <= '0;
      marker_error_q <= 1'b0;
    end else begin
      read_issued_q  <= read_enable;
      captured_q     <= read_issued_q && !flush;
      slot_count_q   <= flush ? '0 : slot_count_q + COUNT_WIDTH'(capture_hit) - COUNT_WIDTH'(pop);
      write_slot_q   <= flush ? '0 : capture_hit ? write_slot_next : write_slot_q;
      read_slot_q    <= flush ? '0 : pop ? read_slot_next : read_slot_q;
      marker_error_q <= captured_q && capture_marker && marker_ahead;
    end
  end

  // Take the epoch and the BCR count from each marker
  roc_clock_gate u_epoch_gate (
    .clk         (clk_unit),
    .enable      (marker_accept),
    .test_enable (scan_en),
    .gated_clk   (clk_epoch)
  );

  always_ff @(posedge clk_epoch or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      epoch_q     <= '0;
      bcr_count_q <= '0;
    end else begin
      epoch_q     <= read_data[31:24];
      bcr_count_q <= read_data[2:0];
    end
  end

  // Write the prefetch slots
  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_slot
    logic        clk_slot;
    logic [7:0]  epoch_slot_q;
    logic [2:0]  bcr_count_slot_q;
    logic [31:0] hit_q;

    roc_clock_gate u_slot_gate (
      .clk         (clk_unit),
      .enable      (capture_hit && write_slot_q == SLOT_WIDTH'(slot)),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot or negedge rst_n[0]) begin
      if (!rst_n[0]) begin
        epoch_slot_q     <= '0;
        bcr_count_slot_q <= '0;
        hit_q            <= '0;
      end else begin
        epoch_slot_q     <= epoch_q;
        bcr_count_slot_q <= bcr_count_q;
        hit_q            <= read_data;
      end
    end

    assign slot_epoch[slot]     = epoch_slot_q;
    assign slot_bcr_count[slot] = bcr_count_slot_q;
    assign slot_hit[slot]       = hit_q;
  end

  // Count words read
  assign count_load = counter_clear || (captured_q && !capture_marker);

  roc_clock_gate u_count_gate (
    .clk         (clk_unit),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n[0]) begin
    if (!rst_n[0]) begin
      hit_count <= '0;
    end else if (counter_clear) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 16'd1;
    end
  end

  // Keep every gate below the unit gate closed while it is closed
  assert property (@(posedge clk_core_root)
                   !rst_n[0] || unit_enable
                   || !(control_load || marker_accept || capture_hit || count_load || pointer_update
                        || (|pointer_disagree)));

  // Read no word while the crossing views are stale
  assert property (@(posedge clk_core_root) crossing_fresh || !read_enable);

endmodule
