// Link channel
module roc_link_channel #(
  parameter int CHANNEL        = 0,
  parameter int PREFETCH_DEPTH = 2
) (
  input  logic            clk_core_root,
  input  logic            clk_bunch_root,
  input  logic [2:0]      core_rst_n,
  input  logic [2:0]      bunch_rst_n,
  input  logic            scan_en,
  input  logic            bist_core,
  input  logic            bist_bunch,

  input  logic [7:0]      link_data,
  input  logic [15:0]     crossing_bunch,
  input  logic [2:0]      bcr_count_bunch,
  input  logic [3:0]      link_enable_bunch,
  input  logic            settings_valid_bunch,

  input  logic [3:0]      link_enable_core,
  input  logic [15:0]     crossing_core,
  input  logic [2:0]      bcr_count_core,
  input  logic            current_valid,
  input  logic [15:0]     current_crossing,
  input  logic [2:0]      current_bcr_count,
  input  logic [15:0]     expire_limit,
  input  logic [2:0]      expire_bcr_count,
  input  logic [15:0]     horizon,
  input  logic [2:0]      horizon_bcr_count,
  input  logic            crossing_fresh,
  input  logic            active_channel,

  input  logic            transport_ready,
  output logic            transport_valid,
  output logic [3:0]      transport_link,
  output logic [31:0]     transport_hit,
  output logic [2:0]      transport_age,
  output logic            channel_complete,
  output logic            channel_waiting,
  output logic            attention_core,
  output logic            view_awake,

  input  logic            counter_clear,
  output logic [3:0][15:0] link_hit_count,
  output logic [31:0]     expired_count,
  output logic [3:0]      link_error_event,
  output logic [3:0]      link_overflow_event,
  output logic [3:0]      link_aligned_bunch,
  output logic [3:0]      link_flushed,
  output logic [3:0]      link_flush_start,

  input  logic            bist_enable,
  input  logic            bist_clear,
  input  logic            bist_valid,
  input  logic            bist_write,
  input  logic [8:0]      bist_address,
  input  logic            bist_data,
  output logic [3:0]      bist_fail
);

  logic              flush_a;
  logic              flush_b;
  logic              flush_bunch;
  logic              flush_core;
  logic              clear_a;
  logic              clear_b;
  logic              clear_bunch;
  logic              clear_core;

  logic [3:0]        link_attention;
  logic              attention_q;
  logic [3:0]        monitor_busy;
  logic              clk_monitor;

  logic              flush_q;
  logic              flushed_valid_q;
  logic [15:0]       flush_crossing_q;
  logic [2:0]        flush_bcr_count_q;
  logic              event_before_flush;
  logic              limit_before_flush;
  logic              flushed;
  logic              flush_end;
  logic              handshake_flush_q;
  logic              flush_start;
  logic              flush_group_load;
  logic              flush_state_disagree;

  logic [3:0]        head_match;
  logic [3:0]        head_newer;
  logic [3:0]        buffered;
  logic [3:0]        expired;
  logic [3:0][31:0]  head_hit;
  logic [3:0][2:0]   head_age;
  logic [3:0]        take;
  logic [3:0]        expired_q;
  logic [2:0]        expired_sum;
  logic              expired_load;
  logic              clk_expired;

  logic [3:0]        link_enable_local;
  logic              current_valid_local;
  logic [15:0]       current_crossing_local;
  logic [2:0]        current_bcr_count_local;
  logic [15:0]       expire_limit_local;
  logic [2:0]        expire_bcr_count_local;
  logic [15:0]       horizon_local;
  logic [2:0]        horizon_bcr_count_local;
  logic [15:0]       crossing_local;
  logic [2:0]        bcr_count_local;
  logic              fresh_local;
  logic              event_load;
  logic              crossing_load;
  logic              limits_load;
  logic              clk_event_view;
  logic              clk_crossing_view;
  logic              clk_limits_view;
  logic              group_busy;
  logic              entry_enable;
  logic              clk_entry;

  // Compare crossings, each with its BCR count above it
  // Crossings of one count compare modulo 2^16. A crossing of an older count is older than every
  // crossing of a newer one, whatever their numbers.
  function automatic logic older(input logic [18:0] a, input logic [18:0] b);
    if (a[18:16] != b[18:16]) begin
      return 3'(a[18:16] - b[18:16]) >= 3'd4;
    end
    return (a[15:0] - b[15:0]) >= 16'h8000;
  endfunction

  // Register the builder's event view and the link enables at the channel entry
  // The builder sits at the east end of the core, so these wires cross most of the channel. A
  // register here keeps them out of the read side's compare and pop path, and the builder waits
  // for it before it starts an event. The crossing and the limits move once a crossing but one
  // cycle apart, so each group has its own gate and loads once for each change.
  assign event_load    = {link_enable_core, current_valid, current_bcr_count, current_crossing} !=
                         {link_enable_local, current_valid_local, current_bcr_count_local, current_crossing_local};
  assign crossing_load = view_awake && crossing_fresh
                         && ({bcr_count_core, crossing_core} != {bcr_count_local, crossing_local});
  assign limits_load   = view_awake && crossing_fresh
                         && ({expire_bcr_count, expire_limit, horizon_bcr_count, horizon}
                             != {expire_bcr_count_local, expire_limit_local, horizon_bcr_count_local, horizon_local});

  // Hold the crossing and the limits while the channel has no word, no event and no flush
  // Nothing reads them then. A word reaches the read side's compare two cycles after the
  // FIFO leaves empty, and an event reaches the group select with its entry register, so
  // both groups have loaded again by then.
  assign view_awake = current_valid || current_valid_local || (|buffered) || flush_core || flush_q ||
                      flushed_valid_q;

  // Gate the entry registers, the flush state, the expiry counter and the group select
  // A head word that can expire or be taken is a buffered word, so the read sides' compares
  // and the take of the group select stay out of this enable.
  assign entry_enable = event_load || crossing_load || limits_load || (crossing_fresh != fresh_local) ||
                        flush_core || flush_q || flushed_valid_q || counter_clear || (|buffered) ||
                        (|expired_q) || current_valid_local || group_busy || flush_state_disagree;

  roc_clock_gate u_entry_gate (
    .clk         (clk_core_root),
    .enable      (entry_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_entry)
  );

  roc_clock_gate u_event_view_gate (
    .clk         (clk_entry),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (clk_event_view)
  );

  always_ff @(posedge clk_event_view or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      link_enable_local       <= '0;
      current_valid_local     <= 1'b0;
      current_bcr_count_local <= '0;
      current_crossing_local  <= '0;
    end else begin
      link_enable_local       <= link_enable_core;
      current_valid_local     <= current_valid;
      current_bcr_count_local <= current_bcr_count;
      current_crossing_local  <= current_crossing;
    end
  end

  roc_clock_gate u_crossing_view_gate (
    .clk         (clk_entry),
    .enable      (crossing_load),
    .test_enable (scan_en),
    .gated_clk   (clk_crossing_view)
  );

  always_ff @(posedge clk_crossing_view or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      bcr_count_local <= '0;
      crossing_local  <= '0;
    end else begin
      bcr_count_local <= bcr_count_core;
      crossing_local  <= crossing_core;
    end
  end

  roc_clock_gate u_limits_view_gate (
    .clk         (clk_entry),
    .enable      (limits_load),
    .test_enable (scan_en),
    .gated_clk   (clk_limits_view)
  );

  always_ff @(posedge clk_limits_view or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      expire_bcr_count_local  <= '0;
      expire_limit_local      <= '0;
      horizon_bcr_count_local <= '0;
      horizon_local           <= '0;
    end else begin
      expire_bcr_count_local  <= expire_bcr_count;
      expire_limit_local      <= expire_limit;
      horizon_bcr_count_local <= horizon_bcr_count;
      horizon_local           <= horizon;
    end
  end

  // Copy the crossing tracker's fresh flag beside the views
  // It loads in the same edge as the views, so the read sides and the flush see the views and the
  // flag change together.
  always_ff @(posedge clk_entry or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      fresh_local <= 1'b0;
    end else begin
      fresh_local <= crossing_fresh;
    end
  end

  // One handshake serves all four FIFOs, because they share both resets and bist_mode.
  // BIST holds them flushed.
  roc_flush_handshake u_flush (
    .clk_a       (clk_bunch_root),
    .rst_a_n     (bunch_rst_n[0]),
    .clk_b       (clk_core_root),
    .rst_b_n     (core_rst_n[0]),
    .test_enable (scan_en),
    .flush_a     (flush_a),
    .open_a      (),
    .flush_b     (flush_b),
    .open_b      (),
    .clear_a     (clear_a),
    .clear_b     (clear_b)
  );

  assign flush_bunch = flush_a || bist_bunch;
  assign flush_core  = flush_b || bist_core;
  assign clear_bunch = clear_a || bist_bunch;
  assign clear_core  = clear_b || bist_core;

  // Wake the core side on traffic
  always_ff @(posedge clk_bunch_root or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      attention_q <= 1'b1;
    end else begin
      attention_q <= |link_attention;
    end
  end

  roc_sync #(
    .RESET_VALUE (1'b1)
  ) u_attention_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_in (attention_q),
    .sync_out (attention_core)
  );

  roc_clock_gate u_monitor_gate (
    .clk         (clk_core_root),
    .enable      (attention_core || flush_core || (|monitor_busy)),
    .test_enable (scan_en),
    .gated_clk   (clk_monitor)
  );

  for (genvar j = 0; j < 4; j++) begin : g_link
    roc_link #(
      .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) u_link (
      .clk_core_root    (clk_core_root),
      .clk_bunch_root   (clk_bunch_root),
      .clk_monitor      (clk_monitor),
      .core_rst_n       (core_rst_n),
      .bunch_rst_n      (bunch_rst_n),
      .scan_en          (scan_en),
      .flush_bunch      (flush_bunch),
      .flush_core       (flush_core),
      .clear_bunch      (clear_bunch),
      .clear_core       (clear_core),
      .crossing_fresh   (fresh_local),
      .link_data        (link_data[2*j+1:2*j]),
      .link_active      (link_enable_bunch[j] && settings_valid_bunch),
      .crossing_bunch   (crossing_bunch),
      .bcr_count_bunch  (bcr_count_bunch),
      .aligned          (link_aligned_bunch[j]),
      .attention        (link_attention[j]),
      .link_enable      (link_enable_local[j]),
      .epoch_core       (crossing_local[15:8]),
      .bcr_count_core   (bcr_count_local),
      .current_valid    (current_valid_local),
      .current_crossing ({current_bcr_count_local, current_crossing_local}),
      .expire_limit     ({expire_bcr_count_local, expire_limit_local}),
      .take             (take[j]),
      .head_match       (head_match[j]),
      .head_newer       (head_newer[j]),
      .head_hit         (head_hit[j]),
      .head_age         (head_age[j]),
      .buffered         (buffered[j]),
      .expired          (expired[j]),
      .counter_clear    (counter_clear),
      .hit_count        (link_hit_count[j]),
      .error_event      (link_error_event[j]),
      .overflow_event   (link_overflow_event[j]),
      .monitor_busy     (monitor_busy[j]),
      .bist_enable      (bist_enable),
      .bist_clear       (bist_clear),
      .bist_valid       (bist_valid),
      .bist_write       (bist_write),
      .bist_address     (bist_address),
      .bist_data        (bist_data),
      .bist_fail        (bist_fail[j])
    );
  end

  // Flag events before the flush
  assign event_before_flush = older({current_bcr_count_local, current_crossing_local},
                                    {flush_bcr_count_q, flush_crossing_q});
  assign limit_before_flush = older({expire_bcr_count_local, expire_limit_local},
                                    {flush_bcr_count_q, flush_crossing_q});
  assign flushed            = flush_core || (flush_q && !fresh_local) || (flushed_valid_q && event_before_flush);
  assign flush_end          = flush_q && !flush_core && fresh_local;
  assign flush_group_load   = flush_core || flush_q || (flushed_valid_q && !limit_before_flush);

  // Hold the flush flags triplicated, since one upset in them would flag the pending events flushed and
  // count the channel's four links complete for them
  // The handshake's flush flag of the previous cycle loads whenever the flag moves, since a rise loads
  // with flush_core and a fall with flush_q still up. Its reset value matches the handshake's, so a core
  // reset starts no flush here.
  logic flush_q_next;
  logic flushed_valid_next;
  logic clk_flush_point;

  assign flush_q_next       = flush_core || (flush_q && !fresh_local);
  assign flushed_valid_next = flush_end || (flushed_valid_q && limit_before_flush);

  roc_tmr_reg #(
    .WIDTH       (3),
    .RESET_VALUE (3'b110)
  ) u_flush_state (
    .clk         (clk_entry),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (flush_group_load),
    .next_value  ({flush_b, flush_q_next, flushed_valid_next}),
    .value       ({handshake_flush_q, flush_q, flushed_valid_q}),
    .disagree    (flush_state_disagree)
  );

  // Mark the first cycle of a handshake flush
  // BIST holds the FIFOs flushed as well, but the builder is idle then, so only the handshake counts.
  assign flush_start = flush_b && !handshake_flush_q;

  // Record the crossing at which the flush ended
  roc_clock_gate u_flush_point_gate (
    .clk         (clk_entry),
    .enable      (flush_end),
    .test_enable (scan_en),
    .gated_clk   (clk_flush_point)
  );

  always_ff @(posedge clk_flush_point or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      flush_crossing_q  <= '0;
      flush_bcr_count_q <= '0;
    end else begin
      flush_crossing_q  <= crossing_local;
      flush_bcr_count_q <= bcr_count_local;
    end
  end

  assign link_flushed     = {4{flushed}};
  assign link_flush_start = {4{flush_start}};

  roc_group_select #(
    .CHANNEL (CHANNEL)
  ) u_group_select (
    .clk_unit         (clk_entry),
    .rst_n            (core_rst_n[0]),
    .scan_en          (scan_en),
    .link_enable      (link_enable_local),
    .current_valid    (current_valid_local),
    .current_crossing ({current_bcr_count_local, current_crossing_local}),
    .horizon          ({horizon_bcr_count_local, horizon_local}),
    .flushed          (flushed),
    .head_match       (head_match),
    .head_newer       (head_newer),
    .buffered         (buffered),
    .head_hit         (head_hit),
    .head_age         (head_age),
    .take             (take),
    .active_channel   (active_channel),
    .transport_ready  (transport_ready),
    .transport_valid  (transport_valid),
    .transport_link   (transport_link),
    .transport_hit    (transport_hit),
    .transport_age    (transport_age),
    .channel_complete (channel_complete),
    .channel_waiting  (channel_waiting),
    .busy             (group_busy)
  );

  // Count expired hits
  // The expiries are registered first, so that the read sides' compare and
  // the 32-bit add fall in separate cycles.
  assign expired_sum = {2'b00, expired_q[0]} + {2'b00, expired_q[1]} + {2'b00, expired_q[2]} +
                       {2'b00, expired_q[3]};

  assign expired_load = counter_clear || (|expired) || (|expired_q);

  roc_clock_gate u_expired_gate (
    .clk         (clk_entry),
    .enable      (expired_load),
    .test_enable (scan_en),
    .gated_clk   (clk_expired)
  );

  always_ff @(posedge clk_expired or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      expired_q     <= '0;
      expired_count <= '0;
    end else begin
      expired_q <= expired;
      if (counter_clear) begin
        expired_count <= '0;
      end else begin
        expired_count <= expired_count + {29'd0, expired_sum};
      end
    end
  end

  // Keep every gate below the entry gate closed while it is closed
  assert property (@(posedge clk_core_root)
                   !core_rst_n[0] || entry_enable
                   || !(event_load || crossing_load || limits_load || flush_group_load || expired_load || (|take)));

endmodule
