// Link channel test
module link_channel_tb;

  import link_encoder_pkg::*;

  parameter int PREFETCH_DEPTH = 2;

  localparam int          BOUND          = 200;
  localparam int          LATENCY        = 230;
  localparam int          CLUSTER        = 10;
  localparam int          CLUSTER_LINK   = 1;
  localparam int          SPAN           = 1400;
  localparam int          SLIP_AT        = 600;
  localparam int          SLIP_LINK      = 1;
  localparam logic [7:0]  UPSET_EPOCH    = 8'h00;
  localparam int          FLIP_AT        = 800;
  localparam logic [15:0] FIRST_CROSSING = 16'hFC80;
  localparam logic [9:0]  COMMA          = 10'b0011111010;

  typedef struct {
    int          elapsed;
    logic [31:0] word;
    int          flaw;
  } hit_t;

  typedef struct {
    int          link;
    logic [31:0] word;
  } record_t;

  logic             clk_core;
  logic             clk_bunch;
  logic [2:0]       core_rst_n;
  logic [2:0]       bunch_rst_n;
  logic [7:0]       link_data;
  logic [15:0]      crossing_bunch;
  logic [15:0]      crossing_core;
  logic             current_valid;
  logic [15:0]      current_crossing;
  logic [15:0]      expire_limit;
  logic [15:0]      horizon;
  logic             transport_ready;
  logic             transport_valid;
  logic [3:0]       transport_link;
  logic [31:0]      transport_hit;
  logic [2:0]       transport_age;
  logic             channel_complete;
  logic             channel_waiting;
  logic [3:0][15:0] link_hit_count;
  logic [31:0]      expired_count;
  logic [3:0]       link_error_event;
  logic [3:0]       link_overflow_event;
  logic [3:0]       link_aligned_bunch;
  logic [3:0]       link_flushed;
  logic [3:0]       link_flush_start;
  logic [3:0]       bist_fail;
  logic             crossing_fresh;

  roc_link_channel #(
    .CHANNEL        (0),
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) dut (
    .clk_core_root        (clk_core),
    .clk_bunch_root       (clk_bunch),
    .core_rst_n           (core_rst_n),
    .bunch_rst_n          (bunch_rst_n),
    .scan_en              (1'b0),
    .bist_core            (1'b0),
    .bist_bunch           (1'b0),
    .link_data            (link_data),
    .crossing_bunch       (crossing_bunch),
    .link_enable_bunch    (4'hF),
    .settings_valid_bunch (1'b1),
    .link_enable_core     (4'hF),
    .crossing_core        (crossing_core),
    .current_valid        (current_valid),
    .current_crossing     (current_crossing),
    .expire_limit         (expire_limit),
    .horizon              (horizon),
    .crossing_fresh       (crossing_fresh),
    .active_channel       (1'b1),
    .transport_ready      (transport_ready),
    .transport_valid      (transport_valid),
    .transport_link       (transport_link),
    .transport_hit        (transport_hit),
    .transport_age        (transport_age),
    .channel_complete     (channel_complete),
    .channel_waiting      (channel_waiting),
    .counter_clear        (1'b0),
    .link_hit_count       (link_hit_count),
    .expired_count        (expired_count),
    .link_error_event     (link_error_event),
    .link_overflow_event  (link_overflow_event),
    .link_aligned_bunch   (link_aligned_bunch),
    .link_flushed         (link_flushed),
    .link_flush_start     (link_flush_start),
    .bist_enable          (1'b0),
    .bist_clear           (1'b0),
    .bist_valid           (1'b0),
    .bist_write           (1'b0),
    .bist_address         (9'd0),
    .bist_data            (1'b0),
    .bist_fail            (bist_fail)
  );

  hit_t        link_hits [4][$];
  int          triggers [$];
  int          failures;
  int          elapsed;
  int          error_events [4];
  int          overflow_events;
  int          written [4];
  int          taken;
  int          cluster_cycles;
  int          link_change_gap;
  logic        bits [4][$];
  logic        disparity [4];
  int          next_hit [4];
  int          word_position [4];
  logic        slipped;
  logic        upset_done;
  logic        flip_done;

  // Run the clocks, 120 MHz core and 40 MHz bunch
  initial begin
    clk_core = 1'b0;
    forever #4.1667 clk_core = !clk_core;
  end

  initial begin
    clk_bunch = 1'b0;
    forever #12.5 clk_bunch = !clk_bunch;
  end

  // Hold crossing_fresh low until 50 core cycles after the first word is buffered, as a waking
  // crossing tracker may, and count the reads issued while the channel's copy of it is low
  int   stale_reads;
  logic held_words;

  initial begin
    crossing_fresh = 1'b0;
    stale_reads    = 0;
    wait (core_rst_n[0] === 1'b1);
    wait (dut.buffered != 4'd0);
    repeat (50) @(posedge clk_core);
    held_words = dut.buffered != 4'd0;
    crossing_fresh = 1'b1;
  end

  always @(posedge clk_core) begin
    if (core_rst_n[0] && !dut.fresh_local && (dut.g_link[0].u_link.read_enable || dut.g_link[1].u_link.read_enable ||
        dut.g_link[2].u_link.read_enable || dut.g_link[3].u_link.read_enable)) begin
      stale_reads++;
    end
  end

  // Count crossings
  always @(posedge clk_bunch) begin
    elapsed        <= elapsed + 1;
    crossing_bunch <= crossing_bunch + 16'd1;
  end

  always @(posedge clk_core) begin
    crossing_core <= crossing_bunch;
    horizon       <= crossing_bunch - 16'(BOUND + 24);
  end

  function automatic logic [15:0] crossing_of(input int at);
    return FIRST_CROSSING + 16'(at);
  endfunction

  // Queue the next character of a link, a hit word when one is due, else K28.5
  task automatic queue_character(input int link);
    logic [10:0] encoded;
    logic [7:0]  value;
    logic        is_control;
    hit_t        hit;
    is_control = 1'b1;
    value      = 8'hBC;
    if (word_position[link] == 0 && next_hit[link] < link_hits[link].size() &&
        link_hits[link][next_hit[link]].elapsed <= elapsed) begin
      if (elapsed - link_hits[link][next_hit[link]].elapsed >= BOUND - 1) begin
        $display("link_channel: link %0d falls behind its latency bound", link);
        failures++;
      end
      word_position[link] = 1;
    end else if (word_position[link] != 0) begin
      word_position[link]++;
    end
    if (word_position[link] != 0) begin
      hit        = link_hits[link][next_hit[link]];
      value      = hit.word[39 - 8 * word_position[link] -: 8];
      is_control = 1'b0;
    end
    encoded = encode(value, is_control, disparity[link]);
    if (word_position[link] == 4 && hit.flaw == 1) begin
      encoded[9:0] = 10'b1111111111;
    end else begin
      disparity[link] = encoded[10];
    end
    for (int i = 9; i >= 0; i--) begin
      bits[link].push_back(encoded[i]);
    end
    if (word_position[link] == 4) begin
      word_position[link] = 0;
      next_hit[link]++;
    end
  endtask

  // Send two bits per crossing on each link, the earlier bit on the upper wire. In a quiet period, slip
  // link 1 by one bit at a character boundary.
  always @(posedge clk_bunch) begin
    if (elapsed >= SLIP_AT && !slipped && bits[SLIP_LINK].size() == 0) begin
      bits[SLIP_LINK].push_back(1'b0);
      slipped = 1'b1;
    end
    for (int link = 0; link < 4; link++) begin
      if (bits[link].size() < 2) begin
        queue_character(link);
      end
      link_data[2 * link + 1] <= bits[link].pop_front();
      link_data[2 * link]     <= bits[link].pop_front();
    end
  end

  // Make hits: random ones on every link and a cluster for the streaming check
  task automatic make_traffic();
    int   at;
    hit_t hit;
    int   cluster_at;
    cluster_at = 700;
    for (int link = 0; link < 4; link++) begin
      at = 40 + 7 * link;
      while (at < SPAN) begin
        at += 25 + $urandom_range(0, 50);
        if (at > cluster_at - 450 && at < cluster_at + 30) begin
          continue;
        end
        hit.elapsed = at;
        hit.word    = {crossing_of(at)[7:0], 10'($urandom_range(0, 1022)), 10'($urandom_range(0, 1023)),
                       4'($urandom_range(0, 15))};
        hit.flaw    = 0;
        link_hits[link].push_back(hit);
      end
    end

    // Put one word with a code error on link 2 and one reserved address on link 3
    link_hits[2][5].word[7:0] = 8'hB5;
    link_hits[2][5].flaw      = 1;
    link_hits[3][6].word[23:4] = 20'hFFFFF;
    link_hits[3][6].flaw       = 2;

    // Lose the hits of link 0 behind its upset marker, which expire against the previous epoch
    foreach (link_hits[0][i]) begin
      if (crossing_of(link_hits[0][i].elapsed)[15:8] == UPSET_EPOCH) begin
        link_hits[0][i].flaw = 3;
      end
    end

    // Cluster the hits of one crossing on links 0, 1 and 3
    for (int link = 0; link < 4; link++) begin
      int count;
      int position;
      count = (link == CLUSTER_LINK) ? CLUSTER : (link == 0) ? 2 : (link == 3) ? 1 : 0;
      position = 0;
      while (position < link_hits[link].size() && link_hits[link][position].elapsed < cluster_at) begin
        position++;
      end
      for (int i = 0; i < count; i++) begin
        hit.elapsed = cluster_at;
        hit.word    = {crossing_of(cluster_at)[7:0], 10'(i), 10'(link), 4'(i)};
        hit.flaw    = 0;
        link_hits[link].insert(position, hit);
      end
    end

    // Trigger on every third hit crossing of each link, on empty crossings and on the cluster
    for (int link = 0; link < 4; link++) begin
      for (int i = 0; i < link_hits[link].size(); i += 3) begin
        triggers.push_back(link_hits[link][i].elapsed);
      end
    end
    triggers.push_back(cluster_at);
    triggers.push_back(333);
    triggers.push_back(901);
    triggers.sort();
    for (int i = triggers.size() - 1; i > 0; i--) begin
      if (triggers[i] == triggers[i - 1]) begin
        triggers.delete(i);
      end
    end
  endtask

  function automatic void expect_event(input int at, ref record_t expected [$]);
    record_t record;
    expected.delete();
    for (int link = 0; link < 4; link++) begin
      foreach (link_hits[link][i]) begin
        if (link_hits[link][i].elapsed == at && link_hits[link][i].flaw == 0) begin
          record.link = link;
          record.word = link_hits[link][i].word;
          expected.push_back(record);
        end
      end
    end
  endfunction

  // Stand in for the builder: take the triggers in order and collect their words. Outputs are
  // sampled and inputs driven at the falling edge, away from the flops' sampling edge.
  task automatic build_events();
    record_t received [$];
    record_t expected [$];
    record_t record;
    int      first_cycle;
    int      last_cycle;
    int      cycle;
    int      last_link0_cycle;
    int      pending;
    cycle = 0;
    foreach (triggers[t]) begin
      while (elapsed < triggers[t] + LATENCY + 2) begin
        @(negedge clk_core);
        cycle++;
        if (!current_valid) begin
          expire_limit  = crossing_of(elapsed - LATENCY - 8);
        end
      end
      current_valid     = 1'b1;
      current_crossing  = crossing_of(triggers[t]);
      expire_limit      = crossing_of(triggers[t]);
      received.delete();
      first_cycle      = -1;
      last_link0_cycle = -1;
      forever begin
        @(negedge clk_core);
        cycle++;
        transport_ready = (triggers[t] == 700) || ($urandom_range(0, 3) != 0);
        if (link_flushed != 4'h0) begin
          $display("link_channel: flushed flag set for the event at crossing %h", crossing_of(triggers[t]));
          failures++;
        end
        if (transport_valid && transport_ready) begin
          record.link = int'(transport_link);
          record.word = transport_hit;
          received.push_back(record);
          if (record.link == CLUSTER_LINK) begin
            if (first_cycle < 0) begin
              first_cycle = cycle;
            end
            last_cycle = cycle;
          end
          if (record.link == 0) begin
            last_link0_cycle = cycle;
          end
        end
        if (channel_complete) begin
          break;
        end
      end
      expect_event(triggers[t], expected);
      taken += received.size();
      if (received != expected) begin
        $display("link_channel: event at crossing %h has %0d words, expected %0d", crossing_of(triggers[t]),
                 received.size(), expected.size());
        foreach (received[i]) $display("link_channel:   got link %0d word %h", received[i].link, received[i].word);
        foreach (expected[i]) $display("link_channel:   want link %0d word %h", expected[i].link, expected[i].word);
        failures++;
      end
      if (triggers[t] == 700) begin
        cluster_cycles  = last_cycle - first_cycle + 1;
        link_change_gap = first_cycle - last_link0_cycle;
      end
      if (t % 10 == 0) begin
        $display("link_channel: event %0d of %0d at crossing %h, %0d words", t + 1, triggers.size(),
                 crossing_of(triggers[t]), received.size());
      end

      // Drop the event for a cycle after every second one, else go straight to the next
      if (t % 2 == 0) begin
        current_valid  = 1'b0;
        if (t + 1 < triggers.size() && triggers[t + 1] < elapsed - LATENCY - 8) begin
          expire_limit  = crossing_of(triggers[t + 1]);
        end else begin
          expire_limit  = crossing_of(elapsed - LATENCY - 8);
        end
      end
    end
    current_valid  = 1'b0;
    pending = 1;
    while (pending != 0) begin
      @(negedge clk_core);
      expire_limit  = crossing_of(elapsed - LATENCY - 8);
      pending = (elapsed < SPAN + LATENCY + 100) ? 1 : 0;
    end
  endtask

  // Move one stored marker of link 0 into the future, as an SRAM upset would, before it is read
  always @(negedge clk_bunch) begin
    logic [8:0]  address;
    logic [31:0] data;
    data = dut.g_link[0].u_link.u_ram.write_data;
    if (!upset_done && dut.g_link[0].u_link.u_ram.write_enable && &data[23:4] && data[31:24] == UPSET_EPOCH) begin
      address = dut.g_link[0].u_link.u_ram.write_address;
      @(posedge clk_bunch);
      #1;
      data[31:24] = UPSET_EPOCH + 8'h40;
      dut.g_link[0].u_link.u_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = data;
      upset_done = 1'b1;
      $display("link_channel: marker of epoch %h on link 0 moved to epoch %h", UPSET_EPOCH, UPSET_EPOCH + 8'h40);
    end
  end

  // Flip the most significant bit of copy 0 of link 2's write pointer while its FIFO is empty and the
  // core samples the pointer. The flop keeps the wrong value until its copy rewrites it from the vote.
  always @(negedge clk_bunch) begin
    if (!flip_done && elapsed >= FLIP_AT && dut.attention_core && !dut.g_link[2].u_link.u_read.buffered) begin
      force dut.g_link[2].u_link.u_write.g_pointer[0].u_copy.copy_q =
        dut.g_link[2].u_link.u_write.g_pointer[0].u_copy.copy_q ^ 10'h200;
      #0.1;
      release dut.g_link[2].u_link.u_write.g_pointer[0].u_copy.copy_q;
      flip_done = 1'b1;
      $display("link_channel: write pointer copy 0 of link 2 flipped at crossing %0d", elapsed);
    end
  end

  // Count event pulses
  always @(posedge clk_core) begin
    for (int link = 0; link < 4; link++) begin
      if (link_error_event[link]) begin
        error_events[link]++;
      end
      if (link_overflow_event[link]) begin
        overflow_events++;
      end
    end
  end

  // Count the cycles that start a flush, and those that start it on some links only
  int flush_starts;
  int partial_starts;

  always @(posedge clk_core) begin
    if (link_flush_start != 4'h0) begin
      flush_starts++;
    end
    if (link_flush_start != 4'h0 && link_flush_start != 4'hF) begin
      partial_starts++;
    end
  end

  // Count the gated clock edges of each link, bunch side and core side
  int link_clock_edges [4];
  int core_clock_edges;

  for (genvar link = 0; link < 4; link++) begin : g_clock_count
    always @(posedge dut.g_link[link].u_link.clk_link) begin
      link_clock_edges[link]++;
    end

    always @(posedge dut.g_link[link].u_link.u_read.clk_control) begin
      core_clock_edges++;
    end
  end

  always @(posedge dut.clk_monitor) begin
    core_clock_edges++;
  end

  initial begin
    int idle_edges;
    int idle_core_edges;
    failures        = 0;
    elapsed         = 0;
    taken           = 0;
    overflow_events = 0;
    slipped         = 1'b0;
    upset_done      = 1'b0;
    flip_done       = 1'b0;
    crossing_bunch  = FIRST_CROSSING;
    crossing_core   = FIRST_CROSSING;
    horizon         = '0;
    current_valid   = 1'b0;
    current_crossing = '0;
    expire_limit    = '0;
    transport_ready = 1'b1;
    link_data       = '0;
    for (int link = 0; link < 4; link++) begin
      disparity[link]     = 1'b0;
      next_hit[link]      = 0;
      word_position[link] = 0;
      error_events[link]  = 0;
      written[link]       = 0;
      link_clock_edges[link] = 0;
    end
    core_clock_edges = 0;

    // Start links 0 and 2 at an odd bit offset, and link 3 with noise
    bits[0].push_back(1'b1);
    bits[2].push_back(1'b0);
    for (int i = 0; i < 23; i++) begin
      bits[3].push_back(1'($urandom_range(0, 1)));
    end

    make_traffic();
    for (int link = 0; link < 4; link++) begin
      foreach (link_hits[link][i]) begin
        if (link_hits[link][i].flaw == 0 || link_hits[link][i].flaw == 3) begin
          written[link]++;
        end
      end
    end
    $display("link_channel: PREFETCH_DEPTH %0d, %0d triggers, hits per link %0d %0d %0d %0d", PREFETCH_DEPTH,
             triggers.size(), written[0], written[1], written[2], written[3]);

    core_rst_n  = '0;
    bunch_rst_n = '0;
    #100;
    bunch_rst_n = '1;
    #37;
    core_rst_n = '1;

    build_events();

    $display("link_channel: aligned %b, hit counts %0d %0d %0d %0d, expired %0d, taken %0d", link_aligned_bunch,
             link_hit_count[0], link_hit_count[1], link_hit_count[2], link_hit_count[3], expired_count, taken);
    if (link_aligned_bunch != 4'hF) begin
      $display("link_channel: not every link is aligned");
      failures++;
    end
    for (int link = 0; link < 4; link++) begin
      if (int'(link_hit_count[link]) != written[link]) begin
        $display("link_channel: link %0d read %0d words, %0d were sent", link, link_hit_count[link], written[link]);
        failures++;
      end
    end
    if (int'(expired_count) + taken != written[0] + written[1] + written[2] + written[3]) begin
      $display("link_channel: expired and taken words do not add up");
      failures++;
    end

    // Expect one error on link 0 (upset marker), at least one on link 1 (slip), 2 (code) and 3 (address)
    $display("link_channel: error events %0d %0d %0d %0d, overflow events %0d", error_events[0], error_events[1],
             error_events[2], error_events[3], overflow_events);
    if (!upset_done || !flip_done || error_events[0] != 1 || error_events[1] == 0 || error_events[2] == 0 ||
        error_events[3] == 0 || overflow_events != 0) begin
      failures++;
    end

    // Idle links must leave their gated clocks stopped
    idle_edges = link_clock_edges[0] + link_clock_edges[1] + link_clock_edges[2] + link_clock_edges[3];
    idle_core_edges = core_clock_edges;
    repeat (400) @(posedge clk_bunch);
    idle_edges = link_clock_edges[0] + link_clock_edges[1] + link_clock_edges[2] + link_clock_edges[3] - idle_edges;
    idle_core_edges = core_clock_edges - idle_core_edges;
    $display("link_channel: %0d gated bunch and %0d gated core clock edges in 400 idle crossings", idle_edges,
             idle_core_edges);
    if (idle_edges != 0 || idle_core_edges != 0) begin
      failures++;
    end

    // Nothing is read before crossing_fresh
    $display("link_channel: %0d reads while crossing_fresh was low, words held %b", stale_reads, held_words);
    if (stale_reads != 0 || held_words !== 1'b1) begin
      failures++;
    end

    // A saturated link streams a word a cycle at depth 2 and one every second cycle at depth 1
    $display("link_channel: %0d cluster words in %0d cycles, link change after %0d cycles", CLUSTER, cluster_cycles,
             link_change_gap);
    if (cluster_cycles > ((PREFETCH_DEPTH == 1) ? 2 * CLUSTER : CLUSTER) ||
        (PREFETCH_DEPTH == 1 && cluster_cycles < 2 * CLUSTER - 2)) begin
      $display("link_channel: streaming rate is wrong");
      failures++;
    end
    if (PREFETCH_DEPTH >= 2 && link_change_gap != 1) begin
      $display("link_channel: bubble at the link change");
      failures++;
    end

    // A short core reset starts no flush here, and a short bunch reset starts one
    begin
      automatic int starts_before = flush_starts;
      automatic int starts_core;
      automatic int starts_bunch;
      @(negedge clk_core);
      core_rst_n = '0;
      #5;
      core_rst_n = '1;
      repeat (40) @(posedge clk_bunch);
      starts_core = flush_starts - starts_before;
      @(negedge clk_bunch);
      bunch_rst_n = '0;
      #5;
      bunch_rst_n = '1;
      repeat (40) @(posedge clk_bunch);
      starts_bunch = flush_starts - starts_before - starts_core;
      $display("link_channel: flush starts %0d before, %0d after a 5 ns core reset, %0d after a 5 ns bunch reset, %0d partial",
               starts_before, starts_core, starts_bunch, partial_starts);
      if (starts_before != 0 || starts_core != 0 || starts_bunch != 1 || partial_starts != 0) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS link_channel depth %0d", PREFETCH_DEPTH);
    end else begin
      $display("FAIL link_channel depth %0d, %0d failures", PREFETCH_DEPTH, failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #300us;
    $display("FAIL link_channel depth %0d, watchdog expired", PREFETCH_DEPTH);
    $finish;
  end

endmodule
