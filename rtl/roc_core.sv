// Readout controller core
module roc_core #(
  parameter int PREFETCH_DEPTH = 2
) (
  input  logic [23:0] link_data,
  input  logic        bunch_clk,
  input  logic        trig_in,
  input  logic        core_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        core_rst_n,
  input  logic        bunch_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic [3:0]  scan_in,
  output logic [1:0]  cmd_out,
  output logic [3:0]  lane_data,
  output logic        lane_clk,
  output logic        spi_miso,
  output logic [3:0]  scan_out
);

  // Derive the clock roots and resets
  logic       clk_core_root;
  logic       clk_bunch_root;
  logic       clk_spi_root;
  logic [2:0] core_reset_n;
  logic [2:0] bunch_reset_n;
  logic       spi_frame_rst_n;

  roc_clocks_resets u_clocks (
    .core_clk        (core_clk),
    .bunch_clk       (bunch_clk),
    .spi_sclk        (spi_sclk),
    .core_rst_pad_n  (core_rst_n),
    .bunch_rst_pad_n (bunch_rst_n),
    .spi_cs_n        (spi_cs_n),
    .test_mode       (test_mode),
    .clk_core_root   (clk_core_root),
    .clk_bunch_root  (clk_bunch_root),
    .clk_spi_root    (clk_spi_root),
    .core_rst_n      (core_reset_n),
    .bunch_rst_n     (bunch_reset_n),
    .spi_frame_rst_n (spi_frame_rst_n)
  );

  // Tie off scan until the chains are stitched
  logic [3:0] scan_unused;

  assign scan_unused = scan_in;
  assign scan_out = '0;

  // Settings
  logic [11:0] link_enable_core;
  logic [9:0]  latency_core;
  logic [7:0]  bound_core;
  logic [11:0] max_hits;
  logic        build_enable;
  logic        output_enable;
  logic        counter_clear;
  logic        settings_written;
  logic        settings_restore;
  logic [11:0] restore_link_enable;
  logic [9:0]  restore_latency;
  logic [7:0]  restore_bound;
  logic        settings_restored;
  logic        settings_synced;
  logic [11:0] link_enable_bunch;
  logic [9:0]  latency_bunch;
  logic        settings_valid_bunch;

  // Crossing numbers, their BCR counts and the current event
  logic [15:0] crossing_bunch;
  logic [15:0] crossing_gray_bunch;
  logic [2:0]  bcr_count_bunch;
  logic [2:0][2:0] bcr_count_copy;
  logic [15:0] crossing_core;
  logic [2:0]  bcr_count_core;
  logic [15:0] horizon;
  logic [2:0]  horizon_bcr_count;
  logic [15:0] expire_limit;
  logic [2:0]  expire_bcr_count;
  logic        current_valid;
  logic [15:0] current_crossing;
  logic [2:0]  current_bcr_count;
  logic [11:0] event_link_enable;
  logic [2:0]  active_channel;

  // Channels to builder
  logic [2:0]        transport_valid;
  logic [2:0][3:0]   transport_link;
  logic [2:0][31:0]  transport_hit;
  logic [2:0][2:0]   transport_age;
  logic [2:0]        transport_ready;
  logic [2:0]        channel_complete;
  logic [2:0]        channel_waiting;
  logic [11:0][15:0] link_hit_count;
  logic [2:0][31:0]  expired_count;
  logic [11:0]       link_error_event;
  logic [11:0]       link_overflow_event;
  logic [11:0]       link_aligned_bunch;
  logic [11:0]       link_flushed;
  logic [11:0]       link_flush_start;
  logic [11:0]       flush_error_event;

  // Wake signals of the crossing tracker
  logic        crossing_fresh;
  logic [2:0]  channel_attention;
  logic [2:0]  channel_view_awake;
  logic        queue_activity;

  // Synchronize bist_mode once in each domain
  // Every user in a domain takes this copy. Three synchronizers are voted, because the builder's and
  // the drain's state copies and every channel flush follow it and one upset flop must not move them.
  logic        bist_core;
  logic        bist_bunch;

  roc_sync_vote #(
    .WIDTH (1)
  ) u_bist_core_sync (
    .clk      (clk_core_root),
    .rst_n    (core_reset_n[0]),
    .async_a  (bist_mode),
    .async_b  (bist_mode),
    .async_c  (bist_mode),
    .sync_out (bist_core)
  );

  roc_sync_vote #(
    .WIDTH (1)
  ) u_bist_bunch_sync (
    .clk      (clk_bunch_root),
    .rst_n    (bunch_reset_n[0]),
    .async_a  (bist_mode),
    .async_b  (bist_mode),
    .async_c  (bist_mode),
    .sync_out (bist_bunch)
  );

  // Memory BIST commands
  logic        bist_enable;
  logic        bist_clear;
  logic        bist_valid;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic [13:0] collar_fail;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic [13:0] bist_fail;

  // Receive the links in three channels
  for (genvar c = 0; c < 3; c++) begin : g_channel
    roc_link_channel #(
      .CHANNEL        (c),
      .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) u_channel (
      .clk_core_root        (clk_core_root),
      .clk_bunch_root       (clk_bunch_root),
      .core_rst_n           (core_reset_n),
      .bunch_rst_n          (bunch_reset_n),
      .scan_en              (scan_en),
      .bist_core            (bist_core),
      .bist_bunch           (bist_bunch),
      .link_data            (link_data[8 * c +: 8]),
      .crossing_bunch       (crossing_bunch),
      .bcr_count_bunch      (bcr_count_bunch),
      .link_enable_bunch    (link_enable_bunch[4 * c +: 4]),
      .settings_valid_bunch (settings_valid_bunch),
      .link_enable_core     (event_link_enable[4 * c +: 4]),
      .crossing_core        (crossing_core),
      .bcr_count_core       (bcr_count_core),
      .current_valid        (current_valid),
      .current_crossing     (current_crossing),
      .current_bcr_count    (current_bcr_count),
      .expire_limit         (expire_limit),
      .expire_bcr_count     (expire_bcr_count),
      .horizon              (horizon),
      .horizon_bcr_count    (horizon_bcr_count),
      .crossing_fresh       (crossing_fresh),
      .active_channel       (active_channel[c]),
      .transport_ready      (transport_ready[c]),
      .transport_valid      (transport_valid[c]),
      .transport_link       (transport_link[c]),
      .transport_hit        (transport_hit[c]),
      .transport_age        (transport_age[c]),
      .channel_complete     (channel_complete[c]),
      .channel_waiting      (channel_waiting[c]),
      .attention_core       (channel_attention[c]),
      .view_awake           (channel_view_awake[c]),
      .counter_clear        (counter_clear),
      .link_hit_count       (link_hit_count[4 * c +: 4]),
      .expired_count        (expired_count[c]),
      .link_error_event     (link_error_event[4 * c +: 4]),
      .link_overflow_event  (link_overflow_event[4 * c +: 4]),
      .link_aligned_bunch   (link_aligned_bunch[4 * c +: 4]),
      .link_flushed         (link_flushed[4 * c +: 4]),
      .link_flush_start     (link_flush_start[4 * c +: 4]),
      .bist_enable          (bist_enable),
      .bist_clear           (bist_clear),
      .bist_valid           (bist_valid),
      .bist_write           (bist_write),
      .bist_address         (bist_address),
      .bist_data            (bist_data),
      .bist_fail            (collar_fail[4 * c +: 4])
    );
  end

  // Decode the trigger line and queue the triggers
  logic        trigger_valid;
  logic [15:0] trigger_crossing;
  logic [15:0] trigger_event;
  logic [2:0]  trigger_bcr_count;
  logic        forward_bcr;
  logic        forward_ecr;
  logic        trigger_locked_bunch;
  logic        trigger_corrected_toggle;
  logic        trigger_error_toggle;
  logic        queue_valid;
  logic [15:0] queue_crossing;
  logic [15:0] queue_event;
  logic [3:0]  queue_dropped;
  logic [2:0]  queue_bcr_count;
  logic        queue_pop;
  logic        queue_empty;
  logic        queue_full;

  roc_trigger_decoder u_trigger (
    .clk_bunch_root           (clk_bunch_root),
    .bunch_rst_n              (bunch_reset_n),
    .scan_en                  (scan_en),
    .trig_in                  (trig_in),
    .settings_valid_bunch     (settings_valid_bunch),
    .latency_bunch            (latency_bunch),
    .crossing_bunch           (crossing_bunch),
    .crossing_gray_bunch      (crossing_gray_bunch),
    .bcr_count_bunch          (bcr_count_bunch),
    .bcr_count_copy           (bcr_count_copy),
    .trigger_valid            (trigger_valid),
    .trigger_crossing         (trigger_crossing),
    .trigger_event            (trigger_event),
    .trigger_bcr_count        (trigger_bcr_count),
    .forward_bcr              (forward_bcr),
    .forward_ecr              (forward_ecr),
    .trigger_locked_bunch     (trigger_locked_bunch),
    .trigger_corrected_toggle (trigger_corrected_toggle),
    .trigger_error_toggle     (trigger_error_toggle)
  );

  roc_event_queue u_queue (
    .clk_bunch_root    (clk_bunch_root),
    .bunch_rst_n       (bunch_reset_n),
    .clk_core_root     (clk_core_root),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .trigger_valid     (trigger_valid),
    .trigger_crossing  (trigger_crossing),
    .trigger_event     (trigger_event),
    .trigger_bcr_count (trigger_bcr_count),
    .queue_valid       (queue_valid),
    .queue_crossing    (queue_crossing),
    .queue_event       (queue_event),
    .queue_dropped     (queue_dropped),
    .queue_bcr_count   (queue_bcr_count),
    .queue_pop         (queue_pop),
    .queue_empty       (queue_empty),
    .queue_full        (queue_full),
    .activity_core     (queue_activity)
  );

  // Build the events
  logic [1:0]  buffer_write;
  logic [8:0]  buffer_write_address;
  logic [63:0] buffer_write_data;
  logic        drain_ready;
  logic        drain_buffer;
  logic [9:0]  drain_length;
  logic        drain_done;
  logic        builder_busy;
  logic [31:0] trigger_count;
  logic [31:0] dropped_trigger_count;
  logic [31:0] event_count;
  logic [31:0] hit_word_count;
  logic [31:0] eligible_cycle_count;
  logic [31:0] truncated_hit_count;

  roc_event_builder u_builder (
    .clk_core_root         (clk_core_root),
    .core_rst_n            (core_reset_n),
    .scan_en               (scan_en),
    .bist_mode             (bist_core),
    .link_enable_core      (link_enable_core),
    .latency_core          (latency_core),
    .bound_core            (bound_core),
    .max_hits              (max_hits),
    .build_enable          (build_enable),
    .settings_synced       (settings_synced),
    .counter_clear         (counter_clear),
    .crossing_gray_bunch   (crossing_gray_bunch),
    .bcr_count_copy        (bcr_count_copy),
    .crossing_core         (crossing_core),
    .bcr_count_core        (bcr_count_core),
    .horizon               (horizon),
    .horizon_bcr_count     (horizon_bcr_count),
    .expire_limit          (expire_limit),
    .expire_bcr_count      (expire_bcr_count),
    .current_valid         (current_valid),
    .current_crossing      (current_crossing),
    .current_bcr_count     (current_bcr_count),
    .event_link_enable     (event_link_enable),
    .active_channel        (active_channel),
    .crossing_fresh        (crossing_fresh),
    .channel_attention     (channel_attention),
    .channel_view_awake    (channel_view_awake),
    .queue_activity        (queue_activity),
    .transport_valid       (transport_valid),
    .transport_link        (transport_link),
    .transport_hit         (transport_hit),
    .transport_age         (transport_age),
    .transport_ready       (transport_ready),
    .channel_complete      (channel_complete),
    .channel_waiting       (channel_waiting),
    .link_flushed          (link_flushed),
    .link_error_event      (link_error_event),
    .link_overflow_event   (link_overflow_event),
    .link_flush_start      (link_flush_start),
    .flush_error_event     (flush_error_event),
    .queue_valid           (queue_valid),
    .queue_crossing        (queue_crossing),
    .queue_event           (queue_event),
    .queue_dropped         (queue_dropped),
    .queue_bcr_count       (queue_bcr_count),
    .queue_pop             (queue_pop),
    .buffer_write          (buffer_write),
    .buffer_write_address  (buffer_write_address),
    .buffer_write_data     (buffer_write_data),
    .drain_ready           (drain_ready),
    .drain_buffer          (drain_buffer),
    .drain_length          (drain_length),
    .drain_done            (drain_done),
    .builder_busy          (builder_busy),
    .trigger_count         (trigger_count),
    .dropped_trigger_count (dropped_trigger_count),
    .event_count           (event_count),
    .hit_word_count        (hit_word_count),
    .eligible_cycle_count  (eligible_cycle_count),
    .truncated_hit_count   (truncated_hit_count)
  );

  // Buffer the records
  logic [1:0]       buffer_read;
  logic [8:0]       buffer_read_address;
  logic [1:0][63:0] buffer_read_data;
  logic [1:0]       buffer_busy;
  logic             clk_output_unit;

  for (genvar b = 0; b < 2; b++) begin : g_obuf
    roc_obuf_ram u_obuf (
      .clk_core      (clk_output_unit),
      .core_rst_n    (core_reset_n[0]),
      .scan_en       (scan_en),
      .write_enable  (buffer_write[b]),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data),
      .read_enable   (buffer_read[b]),
      .read_address  (buffer_read_address),
      .read_data     (buffer_read_data[b]),
      .bist_enable   (bist_enable),
      .bist_clear    (bist_clear),
      .bist_valid    (bist_valid),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_fail     (collar_fail[12 + b]),
      .busy          (buffer_busy[b])
    );
  end

  // Send the lanes and the command lines
  logic lanes_running;
  logic command_issue;
  logic [2:0] command_opcode;
  logic [1:0] command_lines;
  logic [11:0] command_payload;
  logic command_busy;

  roc_output_unit u_output (
    .clk_core_root       (clk_core_root),
    .core_rst_n          (core_reset_n),
    .clk_bunch_root      (clk_bunch_root),
    .bunch_rst_n         (bunch_reset_n),
    .scan_en             (scan_en),
    .bist_mode           (bist_core),
    .output_enable       (output_enable),
    .drain_ready         (drain_ready),
    .drain_buffer        (drain_buffer),
    .drain_length        (drain_length),
    .drain_done          (drain_done),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .buffer_busy         (buffer_busy),
    .clk_core_unit       (clk_output_unit),
    .lane_data           (lane_data),
    .lane_clk            (lane_clk),
    .lanes_running       (lanes_running)
  );

  roc_command_encoder u_command (
    .clk_core_root   (clk_core_root),
    .core_rst_n      (core_reset_n[0]),
    .clk_bunch_root  (clk_bunch_root),
    .bunch_rst_n     (bunch_reset_n),
    .scan_en         (scan_en),
    .command_issue   (command_issue),
    .command_opcode  (command_opcode),
    .command_lines   (command_lines),
    .command_payload (command_payload),
    .command_busy    (command_busy),
    .forward_bcr     (forward_bcr),
    .forward_ecr     (forward_ecr),
    .cmd_out         (cmd_out)
  );

  // Serve SPI, the registers and the settings transfer
  logic        spi_request;
  logic        spi_write;
  logic [6:0]  spi_address;
  logic [15:0] spi_write_data;
  logic [31:0] spi_response;

  roc_spi_slave u_spi (
    .clk_spi_root    (clk_spi_root),
    .spi_frame_rst_n (spi_frame_rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .clk_core_root   (clk_core_root),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .spi_request     (spi_request),
    .spi_write       (spi_write),
    .spi_address     (spi_address),
    .spi_write_data  (spi_write_data),
    .spi_response    (spi_response)
  );

  roc_registers u_registers (
    .clk_core_root            (clk_core_root),
    .core_rst_n               (core_reset_n),
    .scan_en                  (scan_en),
    .spi_request              (spi_request),
    .spi_write                (spi_write),
    .spi_address              (spi_address),
    .spi_write_data           (spi_write_data),
    .spi_response             (spi_response),
    .link_enable_core         (link_enable_core),
    .latency_core             (latency_core),
    .bound_core               (bound_core),
    .max_hits                 (max_hits),
    .build_enable             (build_enable),
    .output_enable            (output_enable),
    .counter_clear            (counter_clear),
    .settings_written         (settings_written),
    .settings_restore         (settings_restore),
    .restore_link_enable      (restore_link_enable),
    .restore_latency          (restore_latency),
    .restore_bound            (restore_bound),
    .settings_restored        (settings_restored),
    .settings_synced          (settings_synced),
    .command_issue            (command_issue),
    .command_opcode           (command_opcode),
    .command_lines            (command_lines),
    .command_payload          (command_payload),
    .command_busy             (command_busy),
    .trigger_count            (trigger_count),
    .dropped_trigger_count    (dropped_trigger_count),
    .event_count              (event_count),
    .hit_word_count           (hit_word_count),
    .eligible_cycle_count     (eligible_cycle_count),
    .truncated_hit_count      (truncated_hit_count),
    .expired_count            (expired_count),
    .link_hit_count           (link_hit_count),
    .link_error_event         (link_error_event),
    .link_overflow_event      (link_overflow_event),
    .link_flush_start         (link_flush_start),
    .flush_error_event        (flush_error_event),
    .link_aligned_bunch       (link_aligned_bunch),
    .trigger_corrected_toggle (trigger_corrected_toggle),
    .trigger_error_toggle     (trigger_error_toggle),
    .trigger_locked_bunch     (trigger_locked_bunch),
    .queue_empty              (queue_empty),
    .queue_full               (queue_full),
    .builder_busy             (builder_busy),
    .lanes_running            (lanes_running),
    .bist_start               (bist_start),
    .bist_done                (bist_done),
    .bist_running             (bist_running),
    .bist_fail                (bist_fail)
  );

  roc_bunch_settings u_bunch_settings (
    .clk_core_root        (clk_core_root),
    .core_rst_n           (core_reset_n),
    .clk_bunch_root       (clk_bunch_root),
    .bunch_rst_n          (bunch_reset_n),
    .scan_en              (scan_en),
    .link_enable_core     (link_enable_core),
    .latency_core         (latency_core),
    .bound_core           (bound_core),
    .settings_written     (settings_written),
    .settings_restore     (settings_restore),
    .restore_link_enable  (restore_link_enable),
    .restore_latency      (restore_latency),
    .restore_bound        (restore_bound),
    .settings_restored    (settings_restored),
    .settings_synced      (settings_synced),
    .link_enable_bunch    (link_enable_bunch),
    .latency_bunch        (latency_bunch),
    .settings_valid_bunch (settings_valid_bunch)
  );

  // Sequence the memory BIST
  roc_bist_controller u_bist (
    .clk_core_root (clk_core_root),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .bist_mode_core (bist_core),
    .bist_start    (bist_start),
    .bist_enable   (bist_enable),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .collar_fail   (collar_fail),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

endmodule
