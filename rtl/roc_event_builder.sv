// Event builder
module roc_event_builder (
  input  logic             clk_core_root,
  input  logic [2:0]       core_rst_n,
  input  logic             scan_en,
  input  logic             bist_mode,

  input  logic [11:0]      link_enable_core,
  input  logic [9:0]       latency_core,
  input  logic [7:0]       bound_core,
  input  logic [11:0]      max_hits,
  input  logic             build_enable,
  input  logic             settings_synced,
  input  logic             counter_clear,

  input  logic [15:0]      crossing_gray_bunch,
  input  logic [2:0][2:0]  bcr_count_copy,
  output logic [15:0]      crossing_core,
  output logic [2:0]       bcr_count_core,
  output logic [15:0]      horizon,
  output logic [2:0]       horizon_bcr_count,
  output logic [15:0]      expire_limit,
  output logic [2:0]       expire_bcr_count,
  output logic             current_valid,
  output logic [15:0]      current_crossing,
  output logic [2:0]       current_bcr_count,
  output logic [11:0]      event_link_enable,
  output logic [2:0]       active_channel,
  output logic             crossing_fresh,
  input  logic [2:0]       channel_attention,
  input  logic [2:0]       channel_view_awake,
  input  logic             queue_activity,

  input  logic [2:0]       transport_valid,
  input  logic [2:0][3:0]  transport_link,
  input  logic [2:0][31:0] transport_hit,
  input  logic [2:0][2:0]  transport_age,
  output logic [2:0]       transport_ready,
  input  logic [2:0]       channel_complete,
  input  logic [2:0]       channel_waiting,
  input  logic [11:0]      link_flushed,
  input  logic [11:0]      link_error_event,
  input  logic [11:0]      link_overflow_event,
  input  logic [11:0]      link_flush_start,
  output logic [11:0]      flush_error_event,

  input  logic             queue_valid,
  input  logic [15:0]      queue_crossing,
  input  logic [15:0]      queue_event,
  input  logic [3:0]       queue_dropped,
  input  logic [2:0]       queue_bcr_count,
  output logic             queue_pop,

  output logic [1:0]       buffer_write,
  output logic [8:0]       buffer_write_address,
  output logic [63:0]      buffer_write_data,
  output logic             drain_ready,
  output logic             drain_buffer,
  output logic [9:0]       drain_length,
  input  logic             drain_done,

  output logic             builder_busy,
  output logic [31:0]      trigger_count,
  output logic [31:0]      dropped_trigger_count,
  output logic [31:0]      event_count,
  output logic [31:0]      hit_word_count,
  output logic [31:0]      eligible_cycle_count,
  output logic [31:0]      truncated_hit_count
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_START   = 3'd1;
  localparam logic [2:0] STATE_HEADER  = 3'd2;
  localparam logic [2:0] STATE_HITS    = 3'd3;
  localparam logic [2:0] STATE_TRAILER = 3'd4;

  // The channels register current_crossing at their entry, so they see a new
  // one two cycles after the pop and need up to three more cycles to settle
  // link_flushed and channel_complete. The header waits that long and earlier
  // completion flags are ignored.
  localparam logic [2:0] START_CYCLES = 3'd4;

  localparam logic [9:0]  BUFFER_WORDS    = 10'd512;
  localparam logic [15:0] RECEIVE_LATENCY = 16'd24;
  localparam logic [15:0] EXPIRE_MARGIN   = 16'd8;

  localparam logic [3:0] TYPE_HEADER  = 4'b1010;
  localparam logic [3:0] TYPE_HIT     = 4'b0101;
  localparam logic [3:0] TYPE_TRAILER = 4'b1110;

  // Builder and buffer state, triplicated
  logic [2:0] state;
  logic [2:0] start_count;
  logic       stale;
  logic       fill_select;
  logic [9:0] fill_count;
  logic [2:0] state_next;
  logic [2:0] start_count_next;
  logic       stale_next;
  logic       fill_select_next;
  logic [9:0] fill_count_next;
  logic       drain_ready_next;
  logic [9:0] drain_length_next;
  logic       state_disagree;
  logic       buffers_disagree;
  logic       unit_enable;
  logic       clk_unit;
  logic       select_valid;
  logic       record_valid;
  logic [1:0] buffer_write_q;
  logic       eligible_started;
  logic       event_link_errors;
  logic       event_active;

  // Gate the builder
  // Every term is a held level. A pop needs queue_valid, a take or a state step a current event, and
  // a buffer change words in the fill buffer or a drain, so no same-cycle decision reaches this gate
  // and the state and queue pointer loops stay one cycle long.
  assign event_link_errors = |(link_error_event | link_overflow_event);
  assign unit_enable = queue_valid || event_active || select_valid || record_valid || (|buffer_write_q) ||
                       eligible_started || (fill_count != 10'd0) || drain_ready || event_link_errors ||
                       counter_clear || state_disagree || buffers_disagree;

  roc_clock_gate u_unit_gate (
    .clk         (clk_core_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  assign buffer_write = buffer_write_q;

  roc_tmr_reg #(
    .WIDTH (7)
  ) u_state (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      ({state_next, start_count_next, stale_next} != {state, start_count, stale}),
    .next_value  ({state_next, start_count_next, stale_next}),
    .value       ({state, start_count, stale}),
    .disagree    (state_disagree)
  );

  roc_tmr_reg #(
    .WIDTH (22)
  ) u_buffers (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      ({fill_select_next, fill_count_next, drain_ready_next, drain_length_next}
                  != {fill_select, fill_count, drain_ready, drain_length}),
    .next_value  ({fill_select_next, fill_count_next, drain_ready_next, drain_length_next}),
    .value       ({fill_select, fill_count, drain_ready, drain_length}),
    .disagree    (buffers_disagree)
  );

  assign drain_buffer = !fill_select;
  assign event_active = state != STATE_IDLE;
  assign builder_busy = event_active;

  // Age the queue head and the current event in BCRs
  // Counts are compared modulo 8 and stay ordered only while they are at most three apart, so a trigger
  // whose count falls three behind is discarded, and an event being built is ended and hidden from the
  // channels and the expiry limit. Age 7 is a trigger of the next count that arrives before the count
  // here has moved.
  logic [2:0] head_age;
  logic [2:0] current_age;
  logic       head_aged;
  logic       current_aged;

  assign head_age     = bcr_count_core - queue_bcr_count;
  assign current_age  = bcr_count_core - current_bcr_count;
  assign head_aged    = queue_valid && crossing_fresh && head_age >= 3'd3 && head_age != 3'd7;
  assign current_aged = event_active && crossing_fresh && current_age >= 3'd3 && current_age != 3'd7;
  assign current_valid = event_active && !stale;

  // Pipeline registers of the select, format and write stages
  logic [3:0]  select_link;
  logic [31:0] select_hit;
  logic [3:0]  select_age;
  logic        record_is_hit;
  logic [63:0] record_word;
  logic [3:0]  record_age;

  // Check the room in the fill buffer
  logic       other_empty;
  logic [9:0] words_committed;
  logic       space;

  assign other_empty = !drain_ready && !drain_done;
  assign words_committed = fill_count + {9'd0, select_valid} + {9'd0, record_valid};
  assign space = other_empty || words_committed < BUFFER_WORDS;

  // Start an event from the queue head
  logic start_allowed;
  logic pop;

  assign start_allowed = queue_valid && build_enable && settings_synced && !bist_mode && !head_aged;
  assign pop = state == STATE_IDLE && start_allowed;
  assign queue_pop = pop || head_aged;

  // Discard an aged event before its header
  logic discard_current;

  assign discard_current = (state == STATE_START || state == STATE_HEADER) && stale && !bist_mode;

  // Choose the lowest incomplete channel
  logic [2:0] lowest_incomplete;
  logic       all_complete;
  logic       taking_hits;
  logic       take;
  logic       inject_header;
  logic       inject_trailer;

  assign lowest_incomplete[0] = !channel_complete[0];
  assign lowest_incomplete[1] = channel_complete[0] && !channel_complete[1];
  assign lowest_incomplete[2] = channel_complete[0] && channel_complete[1] && !channel_complete[2];
  assign all_complete = &channel_complete;

  assign taking_hits = state == STATE_HITS && space && !bist_mode && !stale;
  assign active_channel = taking_hits ? lowest_incomplete : 3'b000;
  assign transport_ready = transport_valid & active_channel;
  assign take = |transport_ready;

  assign inject_header = state == STATE_HEADER && space && !bist_mode && !stale;
  assign inject_trailer = state == STATE_TRAILER && space && !bist_mode;

  // Step the event state
  always_comb begin
    state_next = state;
    start_count_next = start_count;
    if (bist_mode) begin
      state_next = STATE_IDLE;
      start_count_next = 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pop) begin
            state_next = STATE_START;
            start_count_next = START_CYCLES - 3'd1;
          end
        end
        STATE_START: begin
          if (stale) begin
            state_next = STATE_IDLE;
            start_count_next = 3'd0;
          end else if (start_count == 3'd0) begin
            state_next = STATE_HEADER;
          end else begin
            start_count_next = start_count - 3'd1;
          end
        end
        STATE_HEADER: begin
          if (stale) begin
            state_next = STATE_IDLE;
          end else if (inject_header) begin
            state_next = STATE_HITS;
          end
        end
        STATE_HITS: begin
          if (all_complete || stale) begin
            state_next = STATE_TRAILER;
          end
        end
        STATE_TRAILER: begin
          if (inject_trailer) begin
            state_next = STATE_IDLE;
          end
        end
        default: begin
          state_next = STATE_IDLE;
        end
      endcase
    end
    stale_next = state_next != STATE_IDLE && (stale || current_aged);
  end

  // Change buffers when the fill buffer is full, or idle with words in it
  logic idle_flush;
  logic change_over;
  logic write_select;
  logic [9:0] write_base;

  assign idle_flush = state == STATE_IDLE && !start_allowed && fill_count != 10'd0 && !select_valid
                      && !record_valid;
  assign change_over = other_empty && !bist_mode && (fill_count == BUFFER_WORDS || idle_flush);
  assign write_select = change_over ? !fill_select : fill_select;
  assign write_base = change_over ? 10'd0 : fill_count;

  always_comb begin
    fill_select_next = write_select;
    fill_count_next = write_base + {9'd0, record_valid};
    drain_ready_next = drain_ready;
    drain_length_next = drain_length;
    if (bist_mode) begin
      fill_count_next = 10'd0;
      drain_ready_next = 1'b0;
    end else if (change_over) begin
      drain_ready_next = 1'b1;
      drain_length_next = fill_count;
    end else if (drain_done) begin
      drain_ready_next = 1'b0;
    end
  end

  // Gate each register group below the unit gate
  logic crossing_enable;
  logic limits_enable;
  logic select_enable;
  logic record_enable;
  logic write_enable;
  logic event_enable;
  logic eligible_enable;
  logic [5:0] counter_enable;

  // Wake the crossing tracker only while a channel or the builder reads the crossing
  logic       crossing_wanted;
  logic [1:0] wake_count;
  logic [1:0] settle_count;
  logic       tracker_enable;
  logic       clk_tracker;
  logic       previous_disagree;

  assign crossing_wanted = (|channel_attention) || queue_activity || (|channel_view_awake) || event_active ||
                           queue_valid;
  assign tracker_enable  = crossing_wanted || crossing_fresh || wake_count != 2'd0 || settle_count != 2'd0 ||
                           previous_disagree;

  roc_clock_gate u_tracker_gate (
    .clk         (clk_core_root),
    .enable      (tracker_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tracker)
  );

  // Synchronize the crossing counter with its BCR count
  // Each copy of the count has its own synchronizer and the three are voted, so that one upset flop
  // on either side never shows a wrong count. The Gray copy stays single, and an upset in it lasts
  // one crossing.
  logic [18:0] crossing_sync;
  logic [18:0] crossing_candidate;
  logic        candidate_fresh;
  logic        candidate_load;
  logic        candidate_reload;
  logic        crossing_accept;
  logic [15:0] candidate_binary;
  logic        clk_candidate;
  logic        clk_crossing;

  roc_sync #(
    .WIDTH (16)
  ) u_crossing_sync (
    .clk      (clk_tracker),
    .rst_n    (core_rst_n[0]),
    .async_in (crossing_gray_bunch),
    .sync_out (crossing_sync[15:0])
  );

  roc_sync_vote #(
    .WIDTH (3)
  ) u_bcr_count_sync (
    .clk      (clk_tracker),
    .rst_n    (core_rst_n[0]),
    .async_a  (bcr_count_copy[0]),
    .async_b  (bcr_count_copy[1]),
    .async_c  (bcr_count_copy[2]),
    .sync_out (crossing_sync[18:16])
  );

  // A BCR moves many Gray bits and the BCR count at once, so take a value only after two equal
  // samples. The bunch clock holds each value for three core cycles.
  // After a wake the synchronizer's output is sampled anew in the second edge. The candidate is
  // then reloaded even if it is equal, so that no value sampled before the sleep is accepted.
  assign candidate_reload = crossing_wanted && wake_count == 2'd2;
  assign candidate_load = crossing_sync != crossing_candidate || candidate_reload;
  assign crossing_accept = !candidate_load && candidate_fresh;
  assign crossing_enable = candidate_load || crossing_accept;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_gray_to_binary
    assign candidate_binary[bit_index] = ^crossing_candidate[15:bit_index];
  end

  // Load the candidate only when the sample changes
  logic clk_fresh;

  roc_clock_gate u_candidate_gate (
    .clk         (clk_tracker),
    .enable      (candidate_load),
    .test_enable (scan_en),
    .gated_clk   (clk_candidate)
  );

  always_ff @(posedge clk_candidate or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      crossing_candidate <= '0;
    end else begin
      crossing_candidate <= crossing_sync;
    end
  end

  roc_clock_gate u_fresh_gate (
    .clk         (clk_tracker),
    .enable      (crossing_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_fresh)
  );

  always_ff @(posedge clk_fresh or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      candidate_fresh <= 1'b0;
    end else begin
      candidate_fresh <= candidate_load;
    end
  end

  roc_clock_gate u_crossing_gate (
    .clk         (clk_tracker),
    .enable      (crossing_accept),
    .test_enable (scan_en),
    .gated_clk   (clk_crossing)
  );

  always_ff @(posedge clk_crossing or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      crossing_core  <= '0;
      bcr_count_core <= '0;
    end else begin
      crossing_core  <= candidate_binary;
      bcr_count_core <= crossing_candidate[18:16];
    end
  end

  // Raise crossing_fresh with the limits that follow the first accept after the wake
  always_ff @(posedge clk_tracker or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      wake_count     <= '0;
      settle_count   <= '0;
      crossing_fresh <= 1'b0;
    end else if (!crossing_wanted) begin
      wake_count     <= '0;
      settle_count   <= '0;
      crossing_fresh <= 1'b0;
    end else begin
      if (wake_count != 2'd3) begin
        wake_count <= wake_count + 2'd1;
      end
      if (settle_count == 2'd0 && wake_count == 2'd3 && crossing_accept) begin
        settle_count <= 2'd1;
      end else if (settle_count == 2'd1) begin
        settle_count <= 2'd2;
      end
      crossing_fresh <= crossing_fresh || settle_count == 2'd2;
    end
  end

  // Compute the receive horizon and the expiry limit, each with its BCR count
  logic [18:0] horizon_next;
  logic [18:0] expire_next;
  logic [18:0] expire_stage;
  logic        clk_limits;

  // Copy the settings beside the subtractions
  // Their voters sit across the core, and the wire took a quarter of the
  // cycle. A copy that differs from the voted value reloads in the next
  // cycle, so an upset in it lasts one cycle.
  logic [9:0] latency_local;
  logic [7:0] bound_local;

  always_ff @(posedge clk_tracker or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      latency_local <= 10'd200;
      bound_local   <= 8'd150;
    end else if ({latency_core, bound_core} != {latency_local, bound_local}) begin
      latency_local <= latency_core;
      bound_local   <= bound_core;
    end
  end

  assign horizon_next = {bcr_count_core, crossing_core - {8'd0, bound_local} - RECEIVE_LATENCY};

  // Keep the previous count's number of the first crossing after a BCR
  // While crossing_core is below L + 8 the limit with no trigger lies before the BCR, so it takes
  // the previous count and counts on from the last crossing accepted before the BCR. That crossing
  // is at most two behind the counter's last one, which only makes the limit older. After a sleep
  // it can be far behind, so it is marked unknown, and the limit then goes two counts back, which
  // keeps every hit of the previous count until crossing_core reaches L + 8.
  logic        count_change;
  logic        previous_known;
  logic [15:0] previous_base;
  logic [16:0] expire_difference;
  logic        expire_previous;

  assign count_change = crossing_accept && crossing_candidate[18:16] != bcr_count_core;

  roc_tmr_reg #(
    .WIDTH (17)
  ) u_previous (
    .clk         (clk_tracker),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (count_change),
    .next_value  ({crossing_fresh, crossing_core + 16'd1}),
    .value       ({previous_known, previous_base}),
    .disagree    (previous_disagree)
  );

  assign expire_difference = {1'b0, crossing_core} - {7'd0, latency_local} - {1'b0, EXPIRE_MARGIN};
  assign expire_previous = expire_difference[16];

  // Hold the limit for two cycles after a discard, while the queue loads its next head
  // A normal pop hands the limit to the current event in the same edge, but a discard leaves
  // queue_valid low for a cycle with no event, and the crossing counter's limit would then run
  // ahead of the triggers still waiting.
  logic [1:0] discard_delay;
  logic       discard_gap;

  always_ff @(posedge clk_tracker or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      discard_delay <= '0;
    end else begin
      discard_delay <= {discard_delay[0], head_aged};
    end
  end

  assign discard_gap = |discard_delay;

  always_comb begin
    if (current_valid) begin
      expire_next = {current_bcr_count, current_crossing};
    end else if (queue_valid) begin
      expire_next = {queue_bcr_count, queue_crossing};
    end else if (discard_gap) begin
      expire_next = expire_stage;
    end else if (expire_previous && previous_known) begin
      expire_next = {bcr_count_core - 3'd1, previous_base + expire_difference[15:0]};
    end else if (expire_previous) begin
      expire_next = {bcr_count_core - 3'd2, expire_difference[15:0]};
    end else begin
      expire_next = {bcr_count_core, expire_difference[15:0]};
    end
  end

  // Register the next limits before they are compared
  // The subtractions and the select take most of a cycle, so the limits follow
  // their inputs one cycle later. A later limit expires fewer hits and
  // completes links later, so the lag is safe. The stage loads in every cycle
  // in which the tracker is awake, so that a change is seen while the limits'
  // gate is closed.
  logic [18:0] horizon_stage;

  always_ff @(posedge clk_tracker or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      horizon_stage <= '0;
      expire_stage  <= '0;
    end else begin
      horizon_stage <= horizon_next;
      expire_stage  <= expire_next;
    end
  end

  assign limits_enable = horizon_stage != {horizon_bcr_count, horizon}
                         || expire_stage != {expire_bcr_count, expire_limit};

  roc_clock_gate u_limits_gate (
    .clk         (clk_tracker),
    .enable      (limits_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_limits)
  );

  always_ff @(posedge clk_limits or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      horizon_bcr_count <= '0;
      horizon           <= '0;
      expire_bcr_count  <= '0;
      expire_limit      <= '0;
    end else begin
      {horizon_bcr_count, horizon}     <= horizon_stage;
      {expire_bcr_count, expire_limit} <= expire_stage;
    end
  end

  // Hold the current trigger and the link enables of its event
  // The header and every channel use the enables taken here, so that a LINK_ENABLE write during an
  // event applies from the next event on.
  logic [15:0] current_event;
  logic [3:0]  current_dropped;
  logic [3:0]  discarded;
  logic [4:0]  dropped_sum;
  logic        clk_current;

  roc_clock_gate u_current_gate (
    .clk         (clk_unit),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (clk_current)
  );

  always_ff @(posedge clk_current or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      current_crossing  <= '0;
      current_bcr_count <= '0;
      current_event     <= '0;
      current_dropped   <= '0;
      event_link_enable <= '0;
    end else begin
      current_crossing  <= queue_crossing;
      current_bcr_count <= queue_bcr_count;
      current_event     <= queue_event;
      current_dropped   <= dropped_sum[4] ? 4'd15 : dropped_sum[3:0];
      event_link_enable <= link_enable_core;
    end
  end

  // Count the triggers discarded since the last pop, saturating at 15
  // A discarded trigger brings its own dropped count along, so that the next header reports both.
  logic [5:0] discarded_sum;
  logic       discard_enable;
  logic       clk_discarded;

  assign dropped_sum = {1'b0, queue_dropped} + {1'b0, discarded};
  assign discarded_sum = {2'b00, discarded}
                         + (head_aged ? {2'b00, queue_dropped} + 6'd1 : 6'd0)
                         + (discard_current ? {2'b00, current_dropped} + 6'd1 : 6'd0);
  assign discard_enable = pop || head_aged || discard_current;

  roc_clock_gate u_discarded_gate (
    .clk         (clk_unit),
    .enable      (discard_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_discarded)
  );

  always_ff @(posedge clk_discarded or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      discarded <= '0;
    end else if (pop) begin
      discarded <= '0;
    end else begin
      discarded <= (discarded_sum > 6'd15) ? 4'd15 : discarded_sum[3:0];
    end
  end

  // Take a hit word into the select stage
  logic [3:0]  taken_link;
  logic [31:0] taken_hit;
  logic [2:0]  taken_age;
  logic        clk_select_valid;
  logic        clk_select;

  always_comb begin
    taken_link = '0;
    taken_hit = '0;
    taken_age = '0;
    for (int channel = 0; channel < 3; channel++) begin
      if (active_channel[channel]) begin
        taken_link = transport_link[channel];
        taken_hit = transport_hit[channel];
        taken_age = transport_age[channel];
      end
    end
  end

  assign select_enable = take || select_valid;

  roc_clock_gate u_select_valid_gate (
    .clk         (clk_unit),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_select_valid)
  );

  always_ff @(posedge clk_select_valid or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= take;
    end
  end

  roc_clock_gate u_select_gate (
    .clk         (clk_unit),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  always_ff @(posedge clk_select or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      select_link <= '0;
      select_hit  <= '0;
      select_age  <= '0;
    end else begin
      select_link <= taken_link;
      select_hit  <= taken_hit;
      select_age  <= {1'b0, taken_age} + 4'd1;
    end
  end

  // Flag the links whose flush starts after the header
  // Their hits not yet taken are gone, and the header that would carry the flushed flags is already
  // written, so the trailer reports them. The trailer takes the flags in its own cycle, so a flush that
  // starts then is left out. Every hit of the event has been taken by that time.
  logic event_open;

  assign event_open = (state == STATE_HITS || state == STATE_TRAILER) && !inject_trailer && !bist_mode;
  assign flush_error_event = event_open ? link_flush_start : 12'd0;

  // Apply the MAX_HITS limit
  logic [11:0] hit_count;
  logic        truncated;
  logic [11:0] error_flags;
  logic        keep;
  logic        truncate;

  assign keep = select_valid && hit_count < max_hits && !bist_mode;
  assign truncate = select_valid && hit_count >= max_hits && !bist_mode;

  // Format the record word
  logic        record_load;
  logic [63:0] record_next;
  logic        clk_record_valid;
  logic        clk_record;

  always_comb begin
    if (inject_header) begin
      record_next = {TYPE_HEADER, current_event, current_crossing, current_dropped, link_flushed, event_link_enable};
    end else if (inject_trailer) begin
      record_next = {TYPE_TRAILER, current_event, hit_count, error_flags, truncated, 19'd0};
    end else begin
      record_next = {TYPE_HIT, select_link, 24'd0, select_hit};
    end
  end

  assign record_load = keep || inject_header || inject_trailer;
  assign record_enable = record_load || record_valid;

  roc_clock_gate u_record_valid_gate (
    .clk         (clk_unit),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_record_valid)
  );

  always_ff @(posedge clk_record_valid or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      record_valid  <= 1'b0;
      record_is_hit <= 1'b0;
    end else begin
      record_valid  <= record_load;
      record_is_hit <= keep;
    end
  end

  roc_clock_gate u_record_gate (
    .clk         (clk_unit),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (clk_record)
  );

  always_ff @(posedge clk_record or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      record_word <= '0;
      record_age  <= '0;
    end else begin
      record_word <= record_next;
      record_age  <= select_age + 4'd1;
    end
  end

  // Write the record word into the fill buffer
  logic write_load;
  logic clk_write_strobe;
  logic clk_write;

  assign write_load = record_valid && !bist_mode;
  assign write_enable = write_load || (|buffer_write_q);

  roc_clock_gate u_write_strobe_gate (
    .clk         (clk_unit),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_write_strobe)
  );

  always_ff @(posedge clk_write_strobe or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      buffer_write_q <= '0;
    end else begin
      buffer_write_q[0] <= write_load && !write_select;
      buffer_write_q[1] <= write_load && write_select;
    end
  end

  roc_clock_gate u_write_gate (
    .clk         (clk_unit),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  always_ff @(posedge clk_write or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      buffer_write_address <= '0;
      buffer_write_data    <= '0;
    end else begin
      buffer_write_address <= write_base[8:0];
      buffer_write_data    <= record_word;
    end
  end

  // A matched hit reaches the buffer pins within six cycles of becoming takeable
  assert property (@(posedge clk_core_root)
                   !(write_load && record_is_hit) || record_age <= 4'd5);

  // Every hit taken belongs to the current crossing
  assert property (@(posedge clk_core_root)
                   !select_valid || select_hit[31:24] == current_crossing[7:0]);

  // Keep the per-event fields
  logic clk_event;

  logic end_event;

  assign end_event = state == STATE_HITS && stale && !bist_mode;
  assign event_enable = pop || keep || truncate || inject_trailer || event_link_errors || (|flush_error_event) ||
                        end_event;

  roc_clock_gate u_event_gate (
    .clk         (clk_unit),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_event)
  );

  always_ff @(posedge clk_event or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      hit_count   <= '0;
      truncated   <= 1'b0;
      error_flags <= '0;
    end else begin
      if (pop) begin
        hit_count <= '0;
        truncated <= 1'b0;
      end else begin
        hit_count <= hit_count + {11'd0, keep};
        truncated <= truncated || truncate;
      end
      error_flags <= (inject_trailer ? 12'd0 : error_flags) | link_error_event | link_overflow_event |
                     flush_error_event | (end_event ? event_link_enable : 12'd0);
    end
  end

  // Measure the eligible cycles of each event
  logic [15:0] eligible_gap;
  logic        eligible_cycle;
  logic        clk_eligible;

  assign eligible_cycle = taking_hits && (eligible_started || (|channel_waiting));
  assign eligible_enable = eligible_cycle || (eligible_started && state != STATE_HITS);

  roc_clock_gate u_eligible_gate (
    .clk         (clk_unit),
    .enable      (eligible_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_eligible)
  );

  // Hold the gap through cycles with the fill buffer full, so that the bubbles
  // before them count at the next take
  always_ff @(posedge clk_eligible or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      eligible_started <= 1'b0;
      eligible_gap     <= '0;
    end else if (state != STATE_HITS) begin
      eligible_started <= 1'b0;
      eligible_gap     <= '0;
    end else if (eligible_cycle && take) begin
      eligible_started <= 1'b1;
      eligible_gap     <= '0;
    end else if (eligible_cycle) begin
      eligible_started <= 1'b1;
      eligible_gap     <= eligible_gap + 16'd1;
    end
  end

  // Count for the performance registers
  logic [5:0][31:0] counter;
  logic [5:0][31:0] increment;
  logic [5:0]       counting;

  assign counting[0] = pop || head_aged;
  assign counting[1] = pop || head_aged || discard_current;
  assign counting[2] = inject_trailer;
  assign counting[3] = keep;
  assign counting[4] = eligible_cycle && take;
  assign counting[5] = truncate;

  assign increment[0] = {27'd0, {1'b0, queue_dropped} + 5'd1};
  assign increment[1] = {27'd0, {1'b0, (pop || head_aged) ? queue_dropped : 4'd0} + {4'd0, head_aged} +
                                {4'd0, discard_current}};
  assign increment[2] = 32'd1;
  assign increment[3] = 32'd1;
  assign increment[4] = {15'd0, {1'b0, eligible_gap} + 17'd1};
  assign increment[5] = 32'd1;

  for (genvar index = 0; index < 6; index++) begin : g_counter
    logic clk_counter;

    assign counter_enable[index] = counting[index] || counter_clear;

    roc_clock_gate u_counter_gate (
      .clk         (clk_unit),
      .enable      (counter_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (clk_counter)
    );

    always_ff @(posedge clk_counter or negedge core_rst_n[0]) begin
      if (!core_rst_n[0]) begin
        counter[index] <= '0;
      end else if (counter_clear) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + increment[index];
      end
    end
  end

  assign trigger_count = counter[0];
  assign dropped_trigger_count = counter[1];
  assign event_count = counter[2];
  assign hit_word_count = counter[3];
  assign eligible_cycle_count = counter[4];
  assign truncated_hit_count = counter[5];

  // Keep every gate below the unit gate closed while it is closed
  assert property (@(posedge clk_core_root)
                   !core_rst_n[0] || unit_enable
                   || !(pop || select_enable || record_enable || write_enable || event_enable || eligible_enable
                        || discard_enable || (|counter_enable)
                        || ({state_next, start_count_next, stale_next} != {state, start_count, stale})
                        || ({fill_select_next, fill_count_next, drain_ready_next, drain_length_next}
                            != {fill_select, fill_count, drain_ready, drain_length})));

endmodule
