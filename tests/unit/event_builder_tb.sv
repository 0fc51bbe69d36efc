// Event builder test with channel stand-ins
`timescale 1ns / 1ps

module event_builder_tb;

  localparam real CORE_HALF = 4.1665;
  localparam int  MAX_EVENTS = 80;
  localparam int  MAX_WORDS = 256;

  logic clk_core_root = 1'b0;
  logic [2:0] core_rst_n = 3'b000;

  always #(CORE_HALF) clk_core_root = ~clk_core_root;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Settings and the crossing counter
  logic [11:0] max_hits = 12'd1023;
  logic        build_enable = 1'b1;
  logic        counter_clear = 1'b0;
  logic [2:0]  bcr_count = 3'd0;
  logic [15:0] crossing_binary = 16'd1000;
  logic [15:0] crossing_gray_bunch;

  always begin
    repeat (3) @(posedge clk_core_root);
    crossing_binary <= crossing_binary + 16'd1;
  end

  assign crossing_gray_bunch = crossing_binary ^ (crossing_binary >> 1);

  // Unit under test
  logic [15:0]      crossing_core;
  logic [15:0]      horizon;
  logic [15:0]      expire_limit;
  logic             current_valid;
  logic [15:0]      current_crossing;
  logic [2:0]       active_channel;
  logic [2:0]       transport_valid;
  logic [2:0][3:0]  transport_link;
  logic [2:0][31:0] transport_hit;
  logic [2:0]       transport_ready;
  logic [2:0]       channel_complete;
  logic [11:0]      link_flushed;
  logic [11:0]      link_error_event = '0;
  logic [11:0]      link_flush_start;
  logic [11:0]      flush_error_event;
  logic             queue_valid;
  logic [15:0]      queue_crossing;
  logic [15:0]      queue_event;
  logic [3:0]       queue_dropped;
  logic [2:0]       queue_bcr_count;
  logic             queue_pop;
  logic [1:0]       buffer_write;
  logic [8:0]       buffer_write_address;
  logic [63:0]      buffer_write_data;
  logic             drain_ready;
  logic             drain_buffer;
  logic [9:0]       drain_length;
  logic             drain_done = 1'b0;
  logic             builder_busy;
  logic [31:0]      trigger_count;
  logic [31:0]      dropped_trigger_count;
  logic [31:0]      event_count;
  logic [31:0]      hit_word_count;
  logic [31:0]      eligible_cycle_count;
  logic [31:0]      truncated_hit_count;
  logic             crossing_fresh;
  logic [2:0]       channel_view_awake = 3'b111;

  roc_event_builder u_builder (
    .clk_core_root         (clk_core_root),
    .core_rst_n            (core_rst_n),
    .scan_en               (1'b0),
    .bist_mode             (1'b0),
    .link_enable_core      (12'hFFF),
    .latency_core          (10'd200),
    .bound_core            (8'd150),
    .max_hits              (max_hits),
    .build_enable          (build_enable),
    .settings_synced       (1'b1),
    .counter_clear         (counter_clear),
    .crossing_gray_bunch   (crossing_gray_bunch),
    .bcr_count_copy        ({3{bcr_count}}),
    .crossing_core         (crossing_core),
    .horizon               (horizon),
    .expire_limit          (expire_limit),
    .current_valid         (current_valid),
    .current_crossing      (current_crossing),
    .active_channel        (active_channel),
    .crossing_fresh        (crossing_fresh),
    .channel_attention     (3'b000),
    .channel_view_awake    (channel_view_awake),
    .queue_activity        (1'b0),
    .transport_valid       (transport_valid),
    .transport_link        (transport_link),
    .transport_hit         (transport_hit),
    .transport_age         ({3{3'd3}}),
    .transport_ready       (transport_ready),
    .channel_complete      (channel_complete),
    .channel_waiting       (transport_valid),
    .link_flushed          (link_flushed),
    .link_error_event      (link_error_event),
    .link_overflow_event   (12'd0),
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

  // Count cycles in which crossing_fresh is high against a crossing more than two behind
  logic [15:0] sleep_crossing;
  logic [15:0] sleep_start;
  int          wake_edges = 0;
  int          stale_fresh_cycles = 0;

  always @(negedge clk_core_root) begin
    if (core_rst_n[0] && crossing_fresh && 16'(crossing_binary - crossing_core) > 16'd2) begin
      stale_fresh_cycles <= stale_fresh_cycles + 1;
    end
  end

  // Triggers and their hits, written by the test before each run
  int          event_total = 0;
  logic [15:0] event_crossing [MAX_EVENTS];
  logic [3:0]  event_dropped [MAX_EVENTS];
  logic [11:0] event_flushed [MAX_EVENTS];
  logic [2:0]  event_bcr_count [MAX_EVENTS];
  int          hit_total [MAX_EVENTS][3];
  logic [3:0]  hit_link [MAX_EVENTS][3][MAX_WORDS];
  logic [31:0] hit_word [MAX_EVENTS][3][MAX_WORDS];
  int          bubble_percent = 0;

  // Queue stand-in, with the reload gap of the real queue
  int queue_index = 0;
  int queue_gap = 0;

  always @(posedge clk_core_root) begin
    if (queue_pop) begin
      queue_index <= queue_index + 1;
      queue_gap <= 2;
    end else if (queue_gap > 0) begin
      queue_gap <= queue_gap - 1;
    end
  end

  assign queue_valid = queue_index < event_total && queue_gap == 0;
  assign queue_crossing = event_crossing[queue_index % MAX_EVENTS];
  assign queue_event = 16'(queue_index);
  assign queue_dropped = event_dropped[queue_index % MAX_EVENTS];
  assign queue_bcr_count = event_bcr_count[queue_index % MAX_EVENTS];

  // Channel stand-ins: each presents its words for the current event and
  // reports complete only once it has none left
  int current_index = -1;
  int next_hit [3];
  int settle [3];
  logic current_seen = 1'b0;

  assign link_flushed = current_index >= 0 ? event_flushed[current_index] : 12'd0;

  // Sample the builder's decision in mid-cycle, away from the stimulus edge
  logic [2:0] ready_sampled;

  always @(negedge clk_core_root) begin
    ready_sampled <= transport_ready;
  end

  always @(posedge clk_core_root) begin
    current_seen <= current_valid;
    if (current_valid && !current_seen) begin
      current_index <= queue_index - 1;
    end
    for (int channel = 0; channel < 3; channel++) begin
      if (!current_valid || !current_seen) begin
        transport_valid[channel] <= 1'b0;
        channel_complete[channel] <= 1'b0;
        next_hit[channel] = 0;
        settle[channel] = 2;
      end else begin
        automatic int index = queue_index - 1;
        automatic bit loaded = transport_valid[channel] && !ready_sampled[channel];
        if (!loaded && next_hit[channel] < hit_total[index][channel]
            && $urandom_range(99) >= bubble_percent) begin
          transport_valid[channel] <= 1'b1;
          transport_link[channel] <= hit_link[index][channel][next_hit[channel]];
          transport_hit[channel] <= hit_word[index][channel][next_hit[channel]];
          next_hit[channel]++;
          loaded = 1'b1;
        end else if (!loaded) begin
          transport_valid[channel] <= 1'b0;
        end
        if (settle[channel] > 0) begin
          settle[channel]--;
        end
        channel_complete[channel] <= settle[channel] == 0 && !loaded && next_hit[channel] == hit_total[index][channel];
      end
    end
  end

  // Output buffer model and drain stand-in. The drain changes drain_done on
  // the falling edge, because the builder's gated flops would otherwise see
  // the new value at the rising edge that sets it.
  logic [63:0] buffer_memory [2][512];
  logic [63:0] received [$];
  int          drain_delay = 10;

  always @(posedge clk_core_root) begin
    if (buffer_write[0]) begin
      buffer_memory[0][buffer_write_address] <= buffer_write_data;
    end
    if (buffer_write[1]) begin
      buffer_memory[1][buffer_write_address] <= buffer_write_data;
    end
  end

  initial begin
    forever begin
      @(posedge clk_core_root);
      if (drain_ready && !drain_done) begin
        repeat (drain_delay) @(posedge clk_core_root);
        for (int address = 0; address < int'(drain_length); address++) begin
          received.push_back(buffer_memory[drain_buffer][address]);
        end
        @(negedge clk_core_root);
        drain_done <= 1'b1;
        while (drain_ready) begin
          @(posedge clk_core_root);
        end
        @(negedge clk_core_root);
        drain_done <= 1'b0;
      end
    end
  end

  // Expected record stream
  logic [63:0] expected [$];
  int          expected_hits;
  int          expected_truncated;
  int          expected_dropped;
  logic [11:0] pending_errors = '0;

  task automatic add_event(input int index, input int hits_per_channel [3], input int links_used,
                           input logic [11:0] errors);
    int written = 0;
    bit cut = 1'b0;
    event_crossing[index] = 16'(2000 + 7 * index);
    event_dropped[index] = 4'(index % 3);
    event_flushed[index] = 12'(index * 37);
    event_bcr_count[index] = bcr_count;
    expected.push_back({4'b1010, 16'(index), event_crossing[index], event_dropped[index], event_flushed[index],
                        12'hFFF});
    for (int channel = 0; channel < 3; channel++) begin
      hit_total[index][channel] = hits_per_channel[channel];
      for (int hit = 0; hit < hits_per_channel[channel]; hit++) begin
        automatic logic [3:0] link = 4'(4 * channel + (hit * links_used) / hits_per_channel[channel]);
        automatic logic [31:0] word = {event_crossing[index][7:0], 24'($urandom)};
        hit_link[index][channel][hit] = link;
        hit_word[index][channel][hit] = word;
        if (written < int'(max_hits)) begin
          expected.push_back({4'b0101, link, 24'd0, word});
          written++;
        end else begin
          cut = 1'b1;
          expected_truncated++;
        end
      end
    end
    expected_hits += written;
    expected_dropped += int'(event_dropped[index]);
    expected.push_back({4'b1110, 16'(index), 12'(written), errors, cut, 19'd0});
  endtask

  // Add a trigger that is discarded before its header
  task automatic add_discarded(input int index, input logic [2:0] count);
    event_crossing[index] = 16'(2000 + 7 * index);
    event_dropped[index] = 4'(index % 3);
    event_flushed[index] = 12'd0;
    event_bcr_count[index] = count;
    for (int channel = 0; channel < 3; channel++) begin
      hit_total[index][channel] = 0;
    end
  endtask

  // Watch the expiry limit while a trigger waits behind discarded ones
  int limit_ahead_cycles = 0;

  always @(negedge clk_core_root) begin
    automatic logic [2:0] count_lead = u_builder.expire_bcr_count - event_bcr_count[69];
    automatic logic [15:0] crossing_lead = expire_limit - event_crossing[69];
    if (queue_index >= 67 && queue_index <= 69 && event_total == 70 && !build_enable
        && ((count_lead != 3'd0 && !count_lead[2])
            || (count_lead == 3'd0 && crossing_lead != 16'd0 && !crossing_lead[15]))) begin
      limit_ahead_cycles++;
    end
  end

  // Step the BCR count once the builder has seen the last one
  task automatic step_bcr_count();
    @(negedge clk_core_root);
    bcr_count = bcr_count + 3'd1;
    while (u_builder.bcr_count_core != bcr_count) begin
      @(posedge clk_core_root);
    end
    repeat (12) @(posedge clk_core_root);
  endtask

  // Run the triggers added so far and compare the stream
  task automatic run_events(input string name);
    int wait_cycles = 0;
    while ((queue_index < event_total || builder_busy || received.size() < expected.size()) && wait_cycles < 200000) begin
      @(posedge clk_core_root);
      wait_cycles++;
    end
    repeat (50) @(posedge clk_core_root);
    check(received.size() == expected.size(), $sformatf("%s: %0d words received, %0d expected", name,
                                                        received.size(), expected.size()));
    for (int index = 0; index < expected.size() && index < received.size(); index++) begin
      if (received[index] !== expected[index]) begin
        check(1'b0, $sformatf("%s: word %0d is %h, expected %h", name, index, received[index], expected[index]));
        break;
      end
    end
    passed++;
    received.delete();
    expected.delete();
  endtask

  // Pulse link errors while the first hit of an event is taken
  int error_event = -1;
  logic [11:0] error_pattern = '0;

  always @(posedge clk_core_root) begin
    link_error_event <= '0;
    if (current_index == error_event && |ready_sampled) begin
      link_error_event <= error_pattern;
      error_event <= -1;
    end
  end

  // Pulse a channel's flush start before an event's header or after its first take
  int          flush_event = -1;
  bit          flush_after_header = 1'b0;
  logic [11:0] flush_pattern = '0;
  logic [11:0] flush_pulse = '0;
  logic [11:0] idle_flush = '0;
  logic [11:0] flush_errors_seen = '0;
  int          flush_error_cycles = 0;
  logic [2:0]  flush_state = '0;

  assign link_flush_start = flush_pulse | idle_flush;

  always @(posedge clk_core_root) begin
    flush_pulse <= '0;
    if (!flush_after_header && queue_index - 1 == flush_event && current_valid && !current_seen) begin
      flush_pulse <= flush_pattern;
      flush_event <= -1;
    end else if (flush_after_header && current_index == flush_event && |ready_sampled) begin
      flush_pulse <= flush_pattern;
      flush_event <= -1;
    end
  end

  always @(negedge clk_core_root) begin
    if (link_flush_start != 12'd0) begin
      flush_state <= u_builder.state;
    end
    if (flush_error_event != 12'd0) begin
      flush_errors_seen <= flush_errors_seen | flush_error_event;
      flush_error_cycles <= flush_error_cycles + 1;
    end
  end

  // Count the eligible cycles from the ports: from the first cycle in which a
  // channel is active and a word waits, to the last take, without the cycles
  // in which no channel is active because the fill buffer is full
  longint reference_cycles = 0;
  int     reference_gap = 0;
  bit     reference_started = 1'b0;
  int     full_cycles = 0;

  always @(negedge clk_core_root) begin
    if (counter_clear) begin
      reference_cycles = 0;
    end
    if (builder_busy && (|transport_valid) && active_channel == 3'b000 && channel_complete != 3'b111) begin
      full_cycles++;
    end
    if (!builder_busy) begin
      reference_started = 1'b0;
      reference_gap = 0;
    end else if ((|active_channel) && (reference_started || (|transport_valid))) begin
      reference_started = 1'b1;
      if (|transport_ready) begin
        reference_cycles += reference_gap + 1;
        reference_gap = 0;
      end else begin
        reference_gap++;
      end
    end
  end

  int hits [3];

  initial begin
    expected_hits = 0;
    expected_truncated = 0;
    expected_dropped = 0;
    #50;
    core_rst_n = 3'b111;
    repeat (10) @(posedge clk_core_root);

    $display("events with a few hits on every channel");
    for (int index = 0; index < 20; index++) begin
      hits[0] = $urandom_range(4);
      hits[1] = $urandom_range(4);
      hits[2] = $urandom_range(4);
      add_event(index, hits, 4, index == 5 ? 12'h821 : 12'h000);
    end
    error_event = 5;
    error_pattern = 12'h821;
    @(negedge clk_core_root);
    event_total = 20;
    run_events("few hits");
    check(event_count == 32'd20, $sformatf("event count %0d", event_count));
    check(trigger_count == 32'(20 + expected_dropped), "trigger count includes dropped triggers");
    check(dropped_trigger_count == 32'(expected_dropped), "dropped trigger count");
    check(hit_word_count == 32'(expected_hits), $sformatf("hit word count %0d", hit_word_count));

    $display("truncation at MAX_HITS");
    max_hits = 12'd3;
    hits[0] = 2;
    hits[1] = 2;
    hits[2] = 1;
    add_event(20, hits, 2, 12'h000);
    hits[0] = 0;
    hits[1] = 3;
    hits[2] = 0;
    add_event(21, hits, 1, 12'h000);
    @(negedge clk_core_root);
    event_total = 22;
    run_events("truncation");
    check(truncated_hit_count == 32'(expected_truncated), $sformatf("truncated count %0d", truncated_hit_count));
    max_hits = 12'd1023;

    $display("clearing the counters");
    @(negedge clk_core_root);
    counter_clear = 1'b1;
    @(negedge clk_core_root);
    counter_clear = 1'b0;
    check(event_count == 32'd0 && hit_word_count == 32'd0 && eligible_cycle_count == 32'd0, "counters cleared");

    $display("clustered crossings through several buffer change-overs with a slow drain");
    drain_delay = 600;
    for (int index = 22; index < 40; index++) begin
      hits[0] = 8;
      hits[1] = 64;
      hits[2] = 8;
      add_event(index, hits, 4, 12'h000);
    end
    @(negedge clk_core_root);
    event_total = 40;
    run_events("clusters");
    check(hit_word_count == 32'(18 * 80), $sformatf("hit word count %0d", hit_word_count));
    check(eligible_cycle_count >= hit_word_count, "eligible cycles at least the hit words");
    $display("%0d hit words in %0d eligible cycles", hit_word_count, eligible_cycle_count);
    check(hit_word_count * 1000 / eligible_cycle_count >= 950,
          $sformatf("throughput %0d words per thousand cycles", hit_word_count * 1000 / eligible_cycle_count));

    $display("refill bubbles count as eligible cycles");
    drain_delay = 10;
    bubble_percent = 50;
    @(negedge clk_core_root);
    counter_clear = 1'b1;
    @(negedge clk_core_root);
    counter_clear = 1'b0;
    for (int index = 40; index < 50; index++) begin
      hits[0] = 0;
      hits[1] = 40;
      hits[2] = 0;
      add_event(index, hits, 1, 12'h000);
    end
    @(negedge clk_core_root);
    event_total = 50;
    run_events("bubbles");
    $display("%0d hit words in %0d eligible cycles", hit_word_count, eligible_cycle_count);
    check(hit_word_count * 1000 / eligible_cycle_count < 800,
          $sformatf("throughput with bubbles %0d words per thousand cycles", hit_word_count * 1000 / eligible_cycle_count));

    check(eligible_cycle_count == 32'(reference_cycles),
          $sformatf("eligible cycles %0d, expected %0d", eligible_cycle_count, reference_cycles));

    $display("eligible cycles through a full fill buffer");
    drain_delay = 2000;
    bubble_percent = 30;
    @(negedge clk_core_root);
    counter_clear = 1'b1;
    @(negedge clk_core_root);
    counter_clear = 1'b0;
    for (int index = 50; index < 62; index++) begin
      hits[0] = 20;
      hits[1] = 60;
      hits[2] = 20;
      add_event(index, hits, 4, 12'h000);
    end
    @(negedge clk_core_root);
    event_total = 62;
    run_events("full buffer");
    $display("%0d hit words in %0d eligible cycles, %0d expected", hit_word_count, eligible_cycle_count,
             reference_cycles);
    check(eligible_cycle_count == 32'(reference_cycles),
          $sformatf("eligible cycles %0d, expected %0d", eligible_cycle_count, reference_cycles));
    check(full_cycles > 1000, $sformatf("%0d cycles with the fill buffer full", full_cycles));

    $display("crossing tracker asleep for more than 32768 crossings");
    channel_view_awake = 3'b000;
    repeat (20) @(posedge clk_core_root);
    check(!crossing_fresh, "crossing_fresh low while asleep");
    sleep_crossing = crossing_core;
    sleep_start = crossing_binary;
    while (crossing_binary - sleep_start < 16'd33000) begin
      @(posedge clk_core_root);
    end
    check(crossing_core == sleep_crossing, "crossing_core held while asleep");
    check(!crossing_fresh, "crossing_fresh low after the sleep");

    $display("crossing tracker wakes with a current crossing");
    @(negedge clk_core_root);
    channel_view_awake = 3'b001;
    wake_edges = 0;
    while (!crossing_fresh && wake_edges < 20) begin
      @(posedge clk_core_root);
      #1;
      wake_edges++;
    end
    check(wake_edges >= 6 && wake_edges <= 8, $sformatf("crossing_fresh after %0d edges", wake_edges));
    check(16'(crossing_binary - crossing_core) <= 16'd2,
          $sformatf("crossing_core %0d against the counter %0d", crossing_core, crossing_binary));
    // The limits follow crossing_core one cycle later, so they may be one accepted value behind it
    check(16'(crossing_binary - horizon - 16'd174) <= 16'd3,
          $sformatf("horizon %0d against the counter %0d", horizon, crossing_binary));
    check(16'(crossing_binary - expire_limit - 16'd208) <= 16'd3,
          $sformatf("expiry limit %0d against the counter %0d", expire_limit, crossing_binary));

    $display("events after the wake");
    for (int index = 62; index < 64; index++) begin
      hits[0] = 3;
      hits[1] = 2;
      hits[2] = 1;
      add_event(index, hits, 2, 12'h000);
    end
    @(negedge clk_core_root);
    event_total = 64;
    run_events("after the wake");
    check(stale_fresh_cycles == 0, $sformatf("%0d cycles with crossing_fresh high and a stale crossing",
                                             stale_fresh_cycles));

    $display("flush start while idle sets no trailer flag");
    @(negedge clk_core_root);
    idle_flush = 12'h00F;
    @(negedge clk_core_root);
    idle_flush = 12'h000;
    $display("flush start before the header sets no trailer flag");
    hits[0] = 2;
    hits[1] = 3;
    hits[2] = 1;
    add_event(64, hits, 4, 12'h000);
    flush_pattern = 12'hF00;
    flush_after_header = 1'b0;
    flush_event = 64;
    @(negedge clk_core_root);
    event_total = 65;
    run_events("flush before the header");
    check(flush_event == -1 && flush_state == 3'd1, $sformatf("flush pulsed in state %0d, not before the header",
                                                              flush_state));
    check(flush_errors_seen == 12'h000, $sformatf("flush errors %h reported outside an event", flush_errors_seen));

    $display("flush start after the header sets the channel's four trailer flags");
    add_event(65, hits, 4, 12'h0F0);
    add_event(66, hits, 4, 12'h000);
    flush_pattern = 12'h0F0;
    flush_after_header = 1'b1;
    flush_event = 65;
    @(negedge clk_core_root);
    event_total = 67;
    run_events("flush after the header");
    check(flush_event == -1 && flush_state == 3'd3, $sformatf("flush pulsed in state %0d, not among the hits",
                                                              flush_state));
    check(flush_errors_seen == 12'h0F0 && flush_error_cycles == 1,
          $sformatf("flush errors %h in %0d cycles for LINK_ERROR, expected 0f0 in one", flush_errors_seen,
                    flush_error_cycles));

    $display("queued triggers three BCR counts behind are discarded");
    @(negedge clk_core_root);
    counter_clear = 1'b1;
    @(negedge clk_core_root);
    counter_clear = 1'b0;
    build_enable = 1'b0;
    channel_view_awake = 3'b111;
    add_discarded(67, bcr_count);
    add_discarded(68, bcr_count);
    hits[0] = 1;
    hits[1] = 2;
    hits[2] = 0;
    bcr_count = bcr_count + 3'd2;
    add_event(69, hits, 2, 12'h000);
    bcr_count = bcr_count - 3'd2;
    @(negedge clk_core_root);
    event_total = 70;
    step_bcr_count();
    step_bcr_count();
    check(queue_index == 67 && queue_valid, "no trigger discarded two counts behind");
    step_bcr_count();
    check(queue_index == 69, $sformatf("queue at %0d after the third BCR, expected 69", queue_index));
    repeat (20) @(posedge clk_core_root);
    check(limit_ahead_cycles == 0, $sformatf("expiry limit ahead of the waiting trigger in %0d cycles",
                                             limit_ahead_cycles));
    check(trigger_count == 32'(event_dropped[67] + event_dropped[68] + 2),
          $sformatf("trigger count %0d after the discards", trigger_count));
    check(dropped_trigger_count == 32'(event_dropped[67] + event_dropped[68] + 2),
          $sformatf("dropped trigger count %0d after the discards", dropped_trigger_count));
    expected[0][27:24] = 4'(event_dropped[69] + event_dropped[67] + event_dropped[68] + 2);
    @(negedge clk_core_root);
    build_enable = 1'b1;
    run_events("discarded before the header");

    $display("an event of the next count is kept");
    hits[0] = 0;
    hits[1] = 1;
    hits[2] = 1;
    bcr_count = bcr_count + 3'd1;
    add_event(70, hits, 2, 12'h000);
    bcr_count = bcr_count - 3'd1;
    @(negedge clk_core_root);
    event_total = 71;
    run_events("next count");

    $display("an event among its hits three counts behind is ended with every link flagged");
    hits[0] = 1;
    hits[1] = 1;
    hits[2] = 0;
    add_event(71, hits, 1, 12'hFFF);
    repeat (3) void'(expected.pop_back());
    expected.push_back({4'b1110, 16'd71, 12'd0, 12'hFFF, 1'b0, 19'd0});
    expected_hits -= 2;
    bubble_percent = 100;
    @(negedge clk_core_root);
    event_total = 72;
    while (!(u_builder.state == 3'd3 && current_index == 71)) begin
      @(posedge clk_core_root);
    end
    repeat (40) @(posedge clk_core_root);
    check(u_builder.state == 3'd3, "event waits among its hits");
    step_bcr_count();
    step_bcr_count();
    check(u_builder.state == 3'd3 && current_valid, "event kept two counts behind");
    step_bcr_count();
    check(!current_valid, "ended event hidden from the channels");
    bubble_percent = 0;
    hits[2] = 1;
    add_event(72, hits, 1, 12'h000);
    @(negedge clk_core_root);
    event_total = 73;
    run_events("ended among the hits");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
