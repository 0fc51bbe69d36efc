// Output crossing FIFO
module roc_output_crossing (
  input  logic        clk_core_root,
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
  input  logic        pop
);

  localparam int DEPTH = 4;

  // Flush both sides on either reset
  logic flush_core;
  logic open_core;
  logic flush_bunch;
  logic open_bunch;

  roc_flush_handshake u_flush (
    .clk_a   (clk_core_root),
    .rst_a_n (core_rst_n[0]),
    .clk_b   (clk_bunch_root),
    .rst_b_n (bunch_rst_n[0]),
    .flush_a (flush_core),
    .open_a  (open_core),
    .flush_b (flush_bunch),
    .open_b  (open_bunch)
  );

  assign crossing_open = open_core;

  // Synchronize the pointers
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] write_gray_bunch;
  logic [2:0] read_gray_core;

  roc_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_in (read_gray),
    .sync_out (read_gray_core)
  );

  roc_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk      (clk_bunch_root),
    .rst_n    (bunch_rst_n[0]),
    .async_in (write_gray),
    .sync_out (write_gray_bunch)
  );

  // Write a word from the drain
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] write_pointer_gray;
  logic       write_update;
  logic       accept;

  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign crossing_full = write_pointer_gray == (read_gray_core ^ 3'b110);
  assign accept = push && open_core && !crossing_full;
  assign write_update = accept || (flush_core && write_pointer != 3'd0);
  assign write_pointer_next = flush_core ? 3'd0 : write_pointer + 3'd1;

  roc_tmr_reg #(
    .WIDTH (3)
  ) u_write_pointer (
    .clk         (clk_core_root),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_update),
    .next_value  (write_pointer_next),
    .value       (write_pointer),
    .disagree    ()
  );

  logic [63:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        clk_entry;
    logic [63:0] stored;

    roc_clock_gate u_entry_gate (
      .clk         (clk_core_root),
      .enable      (accept && write_pointer[1:0] == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry or negedge core_rst_n[0]) begin
      if (!core_rst_n[0]) begin
        stored <= '0;
      end else begin
        stored <= push_data;
      end
    end

    assign entry[index] = stored;
  end

  // Launch the write pointer, and rewrite it if it ever differs from the vote
  logic clk_write_launch;

  roc_clock_gate u_write_launch_gate (
    .clk         (clk_core_root),
    .enable      (write_update || write_gray != write_pointer_gray),
    .test_enable (scan_en),
    .gated_clk   (clk_write_launch)
  );

  always_ff @(posedge clk_write_launch or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      write_gray <= '0;
    end else if (write_update) begin
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end else begin
      write_gray <= write_pointer_gray;
    end
  end

  // Read a word for the lanes
  logic [2:0] read_pointer;
  logic [2:0] read_pointer_next;
  logic [2:0] read_pointer_gray;
  logic       read_update;

  assign read_pointer_gray = read_pointer ^ (read_pointer >> 1);
  assign word_valid = open_bunch && read_pointer_gray != write_gray_bunch;
  assign word = entry[read_pointer[1:0]];
  assign read_update = (pop && word_valid) || (flush_bunch && read_pointer != 3'd0);
  assign read_pointer_next = flush_bunch ? 3'd0 : read_pointer + 3'd1;

  roc_tmr_reg #(
    .WIDTH (3)
  ) u_read_pointer (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (read_update),
    .next_value  (read_pointer_next),
    .value       (read_pointer),
    .disagree    ()
  );

  logic clk_read_launch;

  roc_clock_gate u_read_launch_gate (
    .clk         (clk_bunch_root),
    .enable      (read_update || read_gray != read_pointer_gray),
    .test_enable (scan_en),
    .gated_clk   (clk_read_launch)
  );

  always_ff @(posedge clk_read_launch or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      read_gray <= '0;
    end else if (read_update) begin
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end else begin
      read_gray <= read_pointer_gray;
    end
  end

endmodule
