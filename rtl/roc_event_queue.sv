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

  output logic        queue_valid,
  output logic [15:0] queue_crossing,
  output logic [15:0] queue_event,
  output logic [3:0]  queue_dropped,
  input  logic        queue_pop,

  output logic        queue_empty,
  output logic        queue_full
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 36;

  // Flush both sides on either reset
  logic flush_bunch;
  logic open_bunch;
  logic flush_core;
  logic open_core;

  roc_flush_handshake u_flush (
    .clk_a   (clk_bunch_root),
    .rst_a_n (bunch_rst_n[0]),
    .clk_b   (clk_core_root),
    .rst_b_n (core_rst_n[0]),
    .flush_a (flush_bunch),
    .open_a  (open_bunch),
    .flush_b (flush_core),
    .open_b  (open_core)
  );

  // Synchronize the pointers
  logic [4:0] write_gray;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic [4:0] read_gray_bunch;

  roc_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk      (clk_bunch_root),
    .rst_n    (bunch_rst_n[0]),
    .async_in (read_gray),
    .sync_out (read_gray_bunch)
  );

  roc_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  // Accept a trigger into a free entry
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] write_pointer_gray;
  logic       write_update;
  logic       queue_full_bunch;
  logic       accept;
  logic       drop;

  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign queue_full_bunch = write_pointer_gray == (read_gray_bunch ^ 5'b11000);
  assign accept = trigger_valid && open_bunch && !queue_full_bunch;
  assign drop = trigger_valid && !accept;
  assign write_update = accept || (flush_bunch && write_pointer != 5'd0);
  assign write_pointer_next = flush_bunch ? 5'd0 : write_pointer + 5'd1;

  roc_tmr_reg #(
    .WIDTH (5)
  ) u_write_pointer (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (write_update),
    .next_value  (write_pointer_next),
    .value       (write_pointer),
    .disagree    ()
  );

  // Launch the write pointer, and rewrite it if it ever differs from the vote
  logic [4:0] write_launch;
  logic       write_launch_enable;
  logic       clk_write_launch;

  assign write_launch = write_update ? write_pointer_next ^ (write_pointer_next >> 1) : write_pointer_gray;
  assign write_launch_enable = write_update || write_gray != write_pointer_gray;

  roc_clock_gate u_write_launch_gate (
    .clk         (clk_bunch_root),
    .enable      (write_launch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_write_launch)
  );

  always_ff @(posedge clk_write_launch or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_launch;
    end
  end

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
      .enable      (accept && write_pointer[3:0] == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge bunch_rst_n[0]) begin
      if (!bunch_rst_n[0]) begin
        stored <= '0;
      end else begin
        stored <= {trigger_crossing, trigger_event, dropped};
      end
    end

    assign entry[index] = stored;
  end

  // Pop the head entry
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] read_pointer_gray;
  logic       read_update;
  logic       pending;
  logic       head_valid_next;
  logic       head_load;

  assign read_pointer_gray = read_pointer ^ (read_pointer >> 1);
  assign pending = open_core && read_pointer_gray != write_gray_core;
  assign read_update = (queue_pop && queue_valid) || (flush_core && read_pointer != 5'd0);
  assign read_pointer_next = flush_core ? 5'd0 : read_pointer + 5'd1;

  roc_tmr_reg #(
    .WIDTH (5)
  ) u_read_pointer (
    .clk         (clk_core_root),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (read_update),
    .next_value  (read_pointer_next),
    .value       (read_pointer),
    .disagree    ()
  );

  // Hold the head entry for the builder
  assign head_load = !queue_valid && pending && !flush_core;
  assign head_valid_next = head_load;

  roc_tmr_reg #(
    .WIDTH (1)
  ) u_head_valid (
    .clk         (clk_core_root),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (head_load || read_update || (flush_core && queue_valid)),
    .next_value  (head_valid_next),
    .value       (queue_valid),
    .disagree    ()
  );

  logic clk_head;

  roc_clock_gate u_head_gate (
    .clk         (clk_core_root),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (clk_head)
  );

  always_ff @(posedge clk_head or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      queue_crossing <= '0;
      queue_event    <= '0;
      queue_dropped  <= '0;
    end else begin
      {queue_crossing, queue_event, queue_dropped} <= entry[read_pointer[3:0]];
    end
  end

  // Launch the read pointer, and rewrite it if it ever differs from the vote
  logic [4:0] read_launch;
  logic       read_launch_enable;
  logic       clk_read_launch;

  assign read_launch = read_update ? read_pointer_next ^ (read_pointer_next >> 1) : read_pointer_gray;
  assign read_launch_enable = read_update || read_gray != read_pointer_gray;

  roc_clock_gate u_read_launch_gate (
    .clk         (clk_core_root),
    .enable      (read_launch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_read_launch)
  );

  always_ff @(posedge clk_read_launch or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      read_gray <= '0;
    end else begin
      read_gray <= read_launch;
    end
  end

  // Report the fill level
  assign queue_empty = !open_core || read_pointer_gray == write_gray_core;
  assign queue_full = open_core && read_pointer_gray == (write_gray_core ^ 5'b11000);

endmodule
