// Output crossing FIFO
module roc_output_crossing (
  input  logic        clk_core_root,
  input  logic        clk_core_unit,
  input  logic [2:0]  core_rst_n,
  input  logic        clk_bunch_root,
  input  logic [2:0]  bunch_rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        crossing_open,
  output logic        crossing_full,

  output logic        word_valid,
  output logic [63:0] word,
  input  logic        pop,
  output logic        core_busy
);

  localparam int DEPTH = 4;

  // Flush both sides on either reset
  logic flush_core;
  logic open_core;
  logic flush_bunch;
  logic open_bunch;
  logic clear_core;
  logic clear_bunch;

  roc_flush_handshake u_flush (
    .clk_a       (clk_core_root),
    .rst_a_n     (core_rst_n[0]),
    .clk_b       (clk_bunch_root),
    .rst_b_n     (bunch_rst_n[0]),
    .test_enable (scan_en),
    .flush_a     (flush_core),
    .open_a      (open_core),
    .flush_b     (flush_bunch),
    .open_b      (open_bunch),
    .clear_a     (clear_core),
    .clear_b     (clear_bunch)
  );

  assign crossing_open = open_core;

  // Convert a Gray pointer to binary
  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    for (int i = 0; i < 3; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  // Step a Gray pointer, or clear it on a flush
  function automatic logic [2:0] gray_step(input logic [2:0] gray, input logic clear);
    logic [2:0] binary;
    binary = gray_to_binary(gray) + 3'd1;
    return clear ? 3'd0 : binary ^ (binary >> 1);
  endfunction

  // Keep each pointer as three Gray copies. Each copy drives its own
  // synchronizer and the other side votes, so that one upset flop on either
  // side of the crossing is outvoted. No reset reaches the copies or the
  // entries. A side empties its pointer only once the other side has taken the
  // flush, so a reset never shows the other side a word or a pointer value
  // that was not written.
  logic [2:0] write_copy [3];
  logic [2:0] write_vote [3];
  logic [2:0] read_copy [3];
  logic [2:0] read_vote [3];
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] write_gray_bunch;
  logic [2:0] read_gray_core;

  // Synchronize the read pointer only while words are outstanding
  // The read pointer cannot pass the write pointer, so once its synchronized copy has caught up
  // it cannot move again before the next push.
  logic read_sync_enable;
  logic clk_read_sync;

  assign read_sync_enable = flush_core || (write_gray != read_gray_core);

  roc_clock_gate u_read_sync_gate (
    .clk         (clk_core_unit),
    .enable      (read_sync_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read_sync)
  );

  roc_sync_vote #(
    .WIDTH (3)
  ) u_read_sync (
    .clk      (clk_read_sync),
    .rst_n    (core_rst_n[0]),
    .async_a  (read_copy[0]),
    .async_b  (read_copy[1]),
    .async_c  (read_copy[2]),
    .sync_out (read_gray_core)
  );

  roc_sync_vote #(
    .WIDTH (3)
  ) u_write_sync (
    .clk      (clk_bunch_root),
    .rst_n    (bunch_rst_n[0]),
    .async_a  (write_copy[0]),
    .async_b  (write_copy[1]),
    .async_c  (write_copy[2]),
    .sync_out (write_gray_bunch)
  );

  // Write a word from the drain, and move the pointer over it a cycle later
  // A core reset that clears the drain's push and data at a write edge can
  // leave a mixed word in the entry. The flush is up well before the next
  // edge, so such a word is never shown to the lanes.
  logic [2:0] write_gray_next;
  logic [2:0] write_position;
  logic [1:0] write_index;
  logic       write_update;
  logic       accept;
  logic       written;
  logic       publish;
  logic [2:0] write_disagree;

  assign write_position = written ? gray_step(write_gray, 1'b0) : write_gray;
  assign crossing_full = write_position == (read_gray_core ^ 3'b110);
  assign accept = push && open_core && !crossing_full;
  assign publish = written && open_core;
  assign write_update = publish || clear_core;
  assign write_gray_next = gray_step(write_gray, clear_core);
  assign write_index = 2'(gray_to_binary(write_position));

  // Hold the written flag triplicated, since an upset would move the pointer over an old word
  logic written_disagree;

  roc_tmr_reg #(
    .WIDTH (1)
  ) u_written (
    .clk         (clk_core_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (accept || written),
    .next_value  (accept),
    .value       (written),
    .disagree    (written_disagree)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : g_write_pointer
    roc_tmr_copy #(
      .WIDTH (3)
    ) u_copy (
      .clk         (clk_core_unit),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .update      (write_update),
      .next_value  (write_gray_next),
      .sibling_a   (write_copy[(copy + 1) % 3]),
      .sibling_b   (write_copy[(copy + 2) % 3]),
      .copy_q      (write_copy[copy]),
      .vote        (write_vote[copy]),
      .disagree    (write_disagree[copy])
    );
  end

  assign write_gray = write_vote[0];

  // Tell the output unit's gate of a flush or of words not yet seen read
  assign core_busy = flush_core || written || (write_gray != read_gray_core) || (|write_disagree) || written_disagree;

  // Keep the write side's gates closed while it is idle, unless a push arrives, which the drain's
  // own term covers
  assert property (@(posedge clk_core_root)
                   !core_rst_n[0] || core_busy || push || !(write_update || read_sync_enable));

  logic [63:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        clk_entry;
    logic [63:0] stored;

    roc_clock_gate u_entry_gate (
      .clk         (clk_core_unit),
      .enable      (accept && write_index == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

  // Read a word for the lanes
  logic [2:0] read_gray_next;
  logic [1:0] read_index;
  logic       read_update;

  assign read_index = 2'(gray_to_binary(read_gray));
  assign word_valid = open_bunch && read_gray != write_gray_bunch;
  assign word = entry[read_index];
  assign read_update = (pop && word_valid) || clear_bunch;
  assign read_gray_next = gray_step(read_gray, clear_bunch);

  for (genvar copy = 0; copy < 3; copy++) begin : g_read_pointer
    roc_tmr_copy #(
      .WIDTH (3)
    ) u_copy (
      .clk         (clk_bunch_root),
      .rst_n       (1'b1),
      .test_enable (scan_en),
      .update      (read_update),
      .next_value  (read_gray_next),
      .sibling_a   (read_copy[(copy + 1) % 3]),
      .sibling_b   (read_copy[(copy + 2) % 3]),
      .copy_q      (read_copy[copy]),
      .vote        (read_vote[copy]),
      .disagree    ()
    );
  end

  assign read_gray = read_vote[0];

endmodule
