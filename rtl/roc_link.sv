// One front-end link and its FIFO
module roc_link #(
  parameter int PREFETCH_DEPTH = 2
) (
  input  logic        clk_core_root,
  input  logic        clk_bunch_root,
  input  logic        clk_monitor,
  input  logic [2:0]  core_rst_n,
  input  logic [2:0]  bunch_rst_n,
  input  logic        scan_en,
  input  logic        flush_bunch,
  input  logic        flush_core,
  input  logic        clear_bunch,
  input  logic        clear_core,
  input  logic        crossing_fresh,

  input  logic [1:0]  link_data,
  input  logic        link_active,
  input  logic [15:0] crossing_bunch,
  input  logic [2:0]  bcr_count_bunch,
  output logic        aligned,
  output logic        attention,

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

  input  logic        counter_clear,
  output logic [15:0] hit_count,
  output logic        error_event,
  output logic        overflow_event,
  output logic        monitor_busy,

  input  logic        bist_enable,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  output logic        bist_fail
);

  logic        clk_link;
  logic        receiver_wake;
  logic        write_wake;
  logic        link_awake;
  logic        realigned;
  logic        last_character;
  logic        receiver_error;
  logic        stamp_valid;
  logic [7:0]  stamp;
  logic        hit_valid;
  logic [31:0] hit;

  logic [2:0][9:0] write_gray_copy;
  logic [9:0]  write_gray_sync;
  logic [2:0][9:0] read_gray_copy;
  logic [9:0]  read_gray_sync;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        read_issued_q;
  logic [31:0] read_data;
  logic        clk_read_unit;
  logic        ram_busy;

  logic        attention_core;
  logic        clk_link_monitor;

  logic        error_toggle_q;
  logic        overflow_toggle_q;
  logic [1:0]  toggle_sync;
  logic [1:0]  toggle_seen_q;
  logic        marker_error_q;

  // Gate all but the capture and shift flops
  assign link_awake = receiver_wake || write_wake;

  roc_clock_gate u_link_gate (
    .clk         (clk_bunch_root),
    .enable      (link_awake),
    .test_enable (scan_en),
    .gated_clk   (clk_link)
  );

  roc_link_receiver u_receiver (
    .clk_bunch_root (clk_bunch_root),
    .clk_link       (clk_link),
    .rst_n          (bunch_rst_n),
    .scan_en        (scan_en),
    .link_data      (link_data),
    .link_active    (link_active),
    .link_awake     (link_awake),
    .wake           (receiver_wake),
    .aligned        (aligned),
    .last_character (last_character),
    .realigned      (realigned),
    .link_error     (receiver_error),
    .stamp_valid    (stamp_valid),
    .stamp          (stamp),
    .hit_valid      (hit_valid),
    .hit            (hit)
  );

  // Synchronize the read pointer copies
  roc_sync_vote #(
    .WIDTH (10)
  ) u_read_pointer_sync (
    .clk      (clk_link),
    .rst_n    (bunch_rst_n[0]),
    .async_a  (read_gray_copy[0]),
    .async_b  (read_gray_copy[1]),
    .async_c  (read_gray_copy[2]),
    .sync_out (read_gray_sync)
  );

  roc_link_write u_write (
    .clk_bunch_root    (clk_bunch_root),
    .clk_link          (clk_link),
    .rst_n             (bunch_rst_n),
    .scan_en           (scan_en),
    .flush             (flush_bunch),
    .clear             (clear_bunch),
    .crossing_bunch    (crossing_bunch),
    .bcr_count_bunch   (bcr_count_bunch),
    .stamp_valid       (stamp_valid),
    .stamp             (stamp),
    .hit_valid         (hit_valid),
    .hit               (hit),
    .realigned         (realigned),
    .last_character    (last_character),
    .receiver_error    (receiver_error),
    .link_awake        (link_awake),
    .read_gray_sync    (read_gray_sync),
    .write_gray_copy   (write_gray_copy),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .wake              (write_wake),
    .attention_q       (attention),
    .error_toggle_q    (error_toggle_q),
    .overflow_toggle_q (overflow_toggle_q)
  );

  roc_link_ram u_ram (
    .clk_write     (clk_link),
    .clk_core      (clk_read_unit),
    .rst_n         (core_rst_n[0]),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_issued   (read_issued_q),
    .read_data     (read_data),
    .bist_enable   (bist_enable),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail),
    .busy          (ram_busy)
  );

  // Wake this link's core-side synchronizers on its own flag
  // The flag is sampled on the channel's monitor clock. That clock follows the OR of the link flags
  // one bunch cycle later, so this synchronizer sees the flag fall before the clock stops.
  roc_sync #(
    .RESET_VALUE (1'b1)
  ) u_attention_sync (
    .clk      (clk_monitor),
    .rst_n    (core_rst_n[0]),
    .async_in (attention),
    .sync_out (attention_core)
  );

  roc_clock_gate u_monitor_gate (
    .clk         (clk_monitor),
    .enable      (attention_core || flush_core || monitor_busy),
    .test_enable (scan_en),
    .gated_clk   (clk_link_monitor)
  );

  // Synchronize the write pointer copies
  roc_sync_vote #(
    .WIDTH (10)
  ) u_write_pointer_sync (
    .clk      (clk_link_monitor),
    .rst_n    (core_rst_n[0]),
    .async_a  (write_gray_copy[0]),
    .async_b  (write_gray_copy[1]),
    .async_c  (write_gray_copy[2]),
    .sync_out (write_gray_sync)
  );

  // Synchronize the event toggles
  roc_sync #(
    .WIDTH (2)
  ) u_event_sync (
    .clk      (clk_link_monitor),
    .rst_n    (core_rst_n[0]),
    .async_in ({error_toggle_q, overflow_toggle_q}),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge clk_link_monitor or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      toggle_seen_q <= '0;
    end else begin
      toggle_seen_q <= toggle_sync;
    end
  end

  // Report bunch-side errors and rejected markers
  // A toggle that changes during a flush is the flush clearing it, or it changed before a core reset
  // cleared the seen copy, so it is not reported.
  assign error_event    = ((toggle_sync[1] != toggle_seen_q[1]) && !flush_core) || marker_error_q;
  assign overflow_event = (toggle_sync[0] != toggle_seen_q[0]) && !flush_core;
  assign monitor_busy   = toggle_sync != toggle_seen_q;

  roc_link_read #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_read (
    .clk_core_root    (clk_core_root),
    .clk_unit         (clk_read_unit),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .flush            (flush_core),
    .clear            (clear_core),
    .crossing_fresh   (crossing_fresh),
    .ram_busy         (ram_busy),
    .write_gray_sync  (write_gray_sync),
    .read_gray_copy   (read_gray_copy),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_issued_q    (read_issued_q),
    .read_data        (read_data),
    .link_enable      (link_enable),
    .epoch_core       (epoch_core),
    .bcr_count_core   (bcr_count_core),
    .current_valid    (current_valid),
    .current_crossing (current_crossing),
    .expire_limit     (expire_limit),
    .take             (take),
    .head_match       (head_match),
    .head_newer       (head_newer),
    .head_hit         (head_hit),
    .head_age         (head_age),
    .buffered         (buffered),
    .expired          (expired),
    .marker_error_q   (marker_error_q),
    .counter_clear    (counter_clear),
    .hit_count        (hit_count)
  );

endmodule
