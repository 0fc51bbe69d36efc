// Pending-event queue
module roc_event_queue (
  input  logic        clk_bunch_root,
  input  logic [2:0]  bunch_rst_n,
  input  logic        clk_core_root,
  input  logic [2:0]  core_rst_n,
  input  logic        scan_en,

  input  logic        trigger_valid,
  input  logic [15:0] trigger_crossing,
  input  logic [15:0] trigger_event,
  input  logic [2:0]  trigger_bcr_count,

  output logic        queue_valid,
  output logic [15:0] queue_crossing,
  output logic [15:0] queue_event,
  output logic [3:0]  queue_dropped,
  output logic [2:0]  queue_bcr_count,
  input  logic        queue_pop,

  output logic        queue_empty,
  output logic        queue_full,
  output logic        activity_core
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 39;

  // Flush both sides on either reset
  logic flush_bunch;
  logic open_bunch;
  logic flush_core;
  logic open_core;
  logic clear_bunch;
  logic clear_core;

  roc_flush_handshake u_flush (
    .clk_a       (clk_bunch_root),
    .rst_a_n     (bunch_rst_n[0]),
    .clk_b       (clk_core_root),
    .rst_b_n     (core_rst_n[0]),
    .test_enable (scan_en),
    .flush_a     (flush_bunch),
    .open_a      (open_bunch),
    .flush_b     (flush_core),
    .open_b      (open_core),
    .clear_a     (clear_bunch),
    .clear_b     (clear_core)
  );

  // Convert a Gray pointer to binary
  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    for (int i = 0; i < 5; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // Step a Gray pointer, or clear it on a flush
  function automatic logic [4:0] gray_step(input logic [4:0] gray, input logic clear);
    logic [4:0] binary;
    binary = gray_to_binary(gray) + 5'd1;
    return clear ? 5'd0 : binary ^ (binary >> 1);
  endfunction

  // Keep each pointer as three Gray copies. Each copy drives its own
  // synchronizer and the other side votes, so that one upset flop on either
  // side of the crossing never shows a trigger that is not there. No reset
  // reaches the copies or the entries. A side empties its pointer only once
  // the other side has taken the flush, so a reset never shows the core an
  // entry or a pointer value that was not written.
  logic [4:0] write_copy [3];
  logic [4:0] write_vote [3];
  logic [4:0] read_copy [3];
  logic [4:0] read_vote [3];
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic [4:0] read_gray_bunch;

  // Synchronize the read pointer only while triggers are outstanding
  // The read pointer cannot pass the write pointer, so once its synchronized copy has caught up
  // it cannot move again before the next trigger.
  logic read_sync_enable;
  logic clk_read_sync;

  assign read_sync_enable = flush_bunch || (write_gray != read_gray_bunch);

  roc_clock_gate u_read_sync_gate (
    .clk         (clk_bunch_root),
    .enable      (read_sync_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read_sync)
  );

  roc_sync_vote #(
    .WIDTH (5)
  ) u_read_sync (
    .clk      (clk_read_sync),
    .rst_n    (bunch_rst_n[0]),
    .async_a  (read_copy[0]),
    .async_b  (read_copy[1]),
    .async_c  (read_copy[2]),
    .sync_out (read_gray_bunch)
  );

  // Accept a trigger into a free entry, and move the pointer over it a cycle later
  // A bunch reset that clears the decoder's outputs at a write edge can leave
  // a mixed entry. The flush is up before the next edge, so such an entry is
  // never shown to the core.
  logic [4:0] write_gray_next;
  logic [4:0] write_position;
  logic [3:0] write_index;
  logic       write_update;
  logic       queue_full_bunch;
  logic       accept;
  logic       drop;
  logic       written;
  logic       publish;

  assign write_position = written ? gray_step(write_gray, 1'b0) : write_gray;
  assign queue_full_bunch = write_position == (read_gray_bunch ^ 5'b11000);
  assign accept = trigger_valid && open_bunch && !queue_full_bunch;
  assign drop = trigger_valid && !accept;
  assign publish = written && open_bunch;
  assign write_update = publish || clear_bunch;
  assign write_gray_next = gray_step(write_gray, clear_bunch);
  assign write_index = 4'(gray_to_binary(write_position));

  // Hold the written flag triplicated, since an upset would move the pointer over an old trigger
  roc_tmr_reg #(
    .WIDTH (1)
  ) u_written (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (accept || written),
    .next_value  (accept),
    .value       (written),
    .disagree    ()
  );

  for (genvar copy = 0; copy < 3; copy++) begin : g_write_pointer
    roc_tmr_copy #(
      .WIDTH (5)
    ) u_copy (
      .clk         (clk_bunch_root),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .update      (write_update),
      .next_value  (write_gray_next),
      .sibling_a   (write_copy[(copy + 1) % 3]),
      .sibling_b   (write_copy[(copy + 2) % 3]),
      .copy_q      (write_copy[copy]),
      .vote        (write_vote[copy]),
      .disagree    ()
    );
  end

  assign write_gray = write_vote[0];

  // Raise the activity flag with each write and hold it until the read pointer has caught up
  // The core cannot move its read pointer past a write pointer that it has not seen, so when the
  // flag falls the write-pointer synchronizer already holds the last value.
  logic activity_q;
  logic clk_write_sync;

  always_ff @(posedge clk_bunch_root or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      activity_q <= 1'b1;
    end else begin
      activity_q <= accept || write_update || flush_bunch || (write_gray != read_gray_bunch);
    end
  end

  roc_sync #(
    .RESET_VALUE (1'b1)
  ) u_activity_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_in (activity_q),
    .sync_out (activity_core)
  );

  // Gate the read side
  // Every term is a held level. A pop needs queue_valid, so the builder's pop stays out of this
  // enable and the read pointer loop stays one cycle long.
  logic [2:0] read_disagree;
  logic       head_disagree;
  logic       unit_enable;
  logic       clk_unit;

  assign unit_enable = activity_core || flush_core || queue_valid || (read_gray != write_gray_core) ||
                       (|read_disagree) || head_disagree;

  roc_clock_gate u_unit_gate (
    .clk         (clk_core_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  roc_clock_gate u_write_sync_gate (
    .clk         (clk_unit),
    .enable      (activity_core || flush_core),
    .test_enable (scan_en),
    .gated_clk   (clk_write_sync)
  );

  roc_sync_vote #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (clk_write_sync),
    .rst_n    (core_rst_n[0]),
    .async_a  (write_copy[0]),
    .async_b  (write_copy[1]),
    .async_c  (write_copy[2]),
    .sync_out (write_gray_core)
  );

  // Count dropped triggers, with 15 after a flush
  logic [3:0] dropped;
  logic       dropped_enable;
  logic       clk_dropped;

  assign dropped_enable = accept || (drop && dropped != 4'd15) || (flush_bunch && dropped != 4'd15);

  roc_clock_gate u_dropped_gate (
    .clk         (clk_bunch_root),
    .enable      (dropped_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_dropped)
  );

  always_ff @(posedge clk_dropped or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      dropped <= 4'd15;
    end else if (flush_bunch) begin
      dropped <= 4'd15;
    end else if (accept) begin
      dropped <= 4'd0;
    end else begin
      dropped <= dropped + 4'd1;
    end
  end

  // Store the entries
  logic [ENTRY_WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                   clk_entry;
    logic [ENTRY_WIDTH-1:0] stored;

    roc_clock_gate u_entry_gate (
      .clk         (clk_bunch_root),
      .enable      (accept && write_index == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= {trigger_bcr_count, trigger_crossing, trigger_event, dropped};
    end

    assign entry[index] = stored;
  end

  // Pop the head entry
  logic [4:0] read_gray_next;
  logic [3:0] read_index;
  logic       read_update;
  logic       pending;
  logic       head_valid_next;
  logic       head_load;

  assign pending = open_core && read_gray != write_gray_core;
  assign read_update = (queue_pop && queue_valid) || clear_core;
  assign read_gray_next = gray_step(read_gray, clear_core);
  assign read_index = 4'(gray_to_binary(read_gray));

  for (genvar copy = 0; copy < 3; copy++) begin : g_read_pointer
    roc_tmr_copy #(
      .WIDTH (5)
    ) u_copy (
      .clk         (clk_unit),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .update      (read_update),
      .next_value  (read_gray_next),
      .sibling_a   (read_copy[(copy + 1) % 3]),
      .sibling_b   (read_copy[(copy + 2) % 3]),
      .copy_q      (read_copy[copy]),
      .vote        (read_vote[copy]),
      .disagree    (read_disagree[copy])
    );
  end

  assign read_gray = read_vote[0];

  // Hold the head entry for the builder
  assign head_load = !queue_valid && pending && !flush_core;
  assign head_valid_next = head_load;

  roc_tmr_reg #(
    .WIDTH (1)
  ) u_head_valid (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (head_load || read_update || (flush_core && queue_valid)),
    .next_value  (head_valid_next),
    .value       (queue_valid),
    .disagree    (head_disagree)
  );

  logic clk_head;

  roc_clock_gate u_head_gate (
    .clk         (clk_unit),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      queue_bcr_count <= '0;
      queue_crossing  <= '0;
      queue_event     <= '0;
      queue_dropped   <= '0;
    end else begin
      {queue_bcr_count, queue_crossing, queue_event, queue_dropped} <= entry[read_index];
    end
  end

  // Report the fill level
  assign queue_empty = !open_core || read_gray == write_gray_core;
  assign queue_full = open_core && read_gray == (write_gray_core ^ 5'b11000);

  // Keep every gate below the unit gate closed while it is closed
  assert property (@(posedge clk_core_root)
                   !core_rst_n[0] || unit_enable
                   || !(read_update || head_load || (flush_core && queue_valid) || activity_core));

endmodule
