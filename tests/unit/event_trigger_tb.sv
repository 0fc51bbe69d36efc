// Trigger decoder, pending-event queue and command encoder test
`timescale 1ns / 1ps

module event_trigger_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real BUNCH_HALF = 12.5;
  localparam int  LATENCY = 200;

  localparam logic [4:0] CODE_IDLE = 5'b11110;
  localparam logic [4:0] CODE_TRIG = 5'b01101;
  localparam logic [4:0] CODE_BCR  = 5'b10011;
  localparam logic [4:0] CODE_ECR  = 5'b00000;
  localparam logic [4:0] UNCORRECTABLE = 5'b01010;

  logic clk_core_root = 1'b0;
  logic clk_bunch_root = 1'b0;
  logic [2:0] core_rst_n = 3'b000;
  logic [2:0] bunch_rst_n = 3'b000;

  always #(CORE_HALF) clk_core_root = ~clk_core_root;
  always #(BUNCH_HALF) clk_bunch_root = ~clk_bunch_root;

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

  // Units under test
  logic        trig_in = 1'b0;
  logic [15:0] crossing_bunch;
  logic [15:0] crossing_gray_bunch;
  logic [2:0]  bcr_count_bunch;
  logic        trigger_valid;
  logic [15:0] trigger_crossing;
  logic [15:0] trigger_event;
  logic [2:0]  trigger_bcr_count;
  logic        forward_bcr;
  logic        forward_ecr;
  logic        trigger_locked_bunch;
  logic        trigger_corrected_toggle;
  logic        trigger_error_toggle;

  roc_trigger_decoder u_trigger (
    .clk_bunch_root           (clk_bunch_root),
    .bunch_rst_n              (bunch_rst_n),
    .scan_en                  (1'b0),
    .trig_in                  (trig_in),
    .settings_valid_bunch     (1'b1),
    .latency_bunch            (10'(LATENCY)),
    .crossing_bunch           (crossing_bunch),
    .crossing_gray_bunch      (crossing_gray_bunch),
    .bcr_count_bunch          (bcr_count_bunch),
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

  logic        queue_valid;
  logic [15:0] queue_crossing;
  logic [15:0] queue_event;
  logic [3:0]  queue_dropped;
  logic [2:0]  queue_bcr_count;
  logic        queue_pop = 1'b0;
  logic        queue_empty;
  logic        queue_full;

  roc_event_queue u_queue (
    .clk_bunch_root    (clk_bunch_root),
    .bunch_rst_n       (bunch_rst_n),
    .clk_core_root     (clk_core_root),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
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
    .queue_full        (queue_full)
  );

  logic        command_issue = 1'b0;
  logic [2:0]  command_opcode = 3'd0;
  logic [1:0]  command_lines = 2'd0;
  logic [11:0] command_payload = 12'd0;
  logic        command_busy;
  logic [1:0]  cmd_out;

  roc_command_encoder u_command (
    .clk_core_root   (clk_core_root),
    .core_rst_n      (core_rst_n[0]),
    .clk_bunch_root  (clk_bunch_root),
    .bunch_rst_n     (bunch_rst_n),
    .scan_en         (1'b0),
    .command_issue   (command_issue),
    .command_opcode  (command_opcode),
    .command_lines   (command_lines),
    .command_payload (command_payload),
    .command_busy    (command_busy),
    .forward_bcr     (forward_bcr),
    .forward_ecr     (forward_ecr),
    .cmd_out         (cmd_out)
  );

  // Count bunch edges and record what the decoder reports
  int tick = 0;
  int triggers_seen = 0;
  int bcr_seen = 0;
  int ecr_seen = 0;
  int last_trigger_tick = 0;
  int corrected_seen = 0;
  int errors_seen = 0;
  int locks_seen = 0;
  int unlocks_seen = 0;
  logic [15:0] last_trigger_crossing;
  logic [15:0] last_trigger_event;
  logic [2:0]  last_trigger_count;
  logic [15:0] decode_crossing;
  logic [15:0] expected_crossing;
  logic [2:0]  expected_count;
  logic [15:0] sampled_crossing;
  logic [2:0]  sampled_count;
  logic [15:0] bcr_crossing;
  logic [2:0]  bcr_count_before;
  logic        bcr_window = 1'b0;

  // Expect the stamp of the decode crossing n, or p + 1 + n - L in the count before the BCR while n is below L
  // after a BCR whose last bit came at crossing p
  always @(posedge clk_bunch_root) begin
    tick <= tick + 1;
    sampled_crossing <= crossing_bunch;
    sampled_count <= bcr_count_bunch;
    if (trigger_valid) begin
      triggers_seen <= triggers_seen + 1;
      last_trigger_crossing <= trigger_crossing;
      last_trigger_event <= trigger_event;
      last_trigger_count <= trigger_bcr_count;
      last_trigger_tick <= tick;
      decode_crossing = crossing_bunch - 16'd1;
      if (bcr_window && decode_crossing < 16'(LATENCY)) begin
        expected_crossing = bcr_crossing + 16'd1 + decode_crossing - 16'(LATENCY);
        expected_count = bcr_count_before;
      end else begin
        expected_crossing = decode_crossing - 16'(LATENCY);
        expected_count = bcr_count_bunch;
      end
      if (trigger_crossing != expected_crossing || trigger_bcr_count != expected_count) begin
        failed++;
        $display("FAIL trigger stamp %0d count %0d decoded at crossing %0d, expected %0d count %0d",
                 trigger_crossing, trigger_bcr_count, decode_crossing, expected_crossing, expected_count);
      end
    end
    if (crossing_bunch >= 16'(LATENCY)) begin
      bcr_window <= 1'b0;
    end
    if (forward_bcr) begin
      bcr_seen <= bcr_seen + 1;
      bcr_crossing <= sampled_crossing;
      bcr_count_before <= sampled_count;
      bcr_window <= 1'b1;
    end
    if (forward_ecr) begin
      ecr_seen <= ecr_seen + 1;
    end
  end

  always @(trigger_corrected_toggle) begin
    corrected_seen++;
  end

  always @(trigger_error_toggle) begin
    errors_seen++;
  end

  always @(posedge trigger_locked_bunch) begin
    locks_seen++;
  end

  always @(negedge trigger_locked_bunch) begin
    unlocks_seen++;
  end

  // Record command-line frames
  int          frame_count [2];
  logic [15:0] frame_word [2];
  int          frame_start_tick [2];
  int          frame_bit [2];
  logic [15:0] frame_history [2][$];

  initial begin
    frame_count[0] = 0;
    frame_count[1] = 0;
    frame_bit[0] = -1;
    frame_bit[1] = -1;
  end

  // A value sampled at an edge was launched at the edge before it
  always @(posedge clk_bunch_root) begin
    for (int line = 0; line < 2; line++) begin
      if (frame_bit[line] < 0) begin
        if (cmd_out[line]) begin
          frame_bit[line] = 1;
          frame_word[line] = 16'h8000;
          frame_start_tick[line] = tick - 1;
        end
      end else begin
        frame_word[line][15 - frame_bit[line]] = cmd_out[line];
        frame_bit[line]++;
        if (frame_bit[line] == 16) begin
          frame_bit[line] = -1;
          frame_count[line]++;
          frame_history[line].push_back(frame_word[line]);
        end
      end
    end
  end

  // Send trigger-line bits from a queue, with IDLE frames whenever it runs dry
  logic bit_queue [$];
  bit   last_queue [$];
  bit   user_queue [$];
  int   user_bits = 0;
  int   last_bit_tick;
  bit   last_pending = 1'b0;

  always @(negedge clk_bunch_root) begin
    if (bit_queue.size() == 0) begin
      for (int index = 4; index >= 0; index--) begin
        bit_queue.push_back(CODE_IDLE[index]);
        last_queue.push_back(1'b0);
        user_queue.push_back(1'b0);
      end
    end
    trig_in <= bit_queue.pop_front();
    last_pending <= last_queue.pop_front();
    if (user_queue.pop_front()) begin
      user_bits--;
    end
  end

  always @(posedge clk_bunch_root) begin
    if (last_pending) begin
      last_bit_tick <= tick;
    end
  end

  task automatic send_bits(input logic [4:0] code, input int count);
    for (int index = count - 1; index >= 0; index--) begin
      bit_queue.push_back(code[index]);
      last_queue.push_back(index == 0);
      user_queue.push_back(1'b1);
      user_bits++;
    end
  endtask

  task automatic send_frame(input logic [4:0] code);
    send_bits(code, 5);
  endtask

  task automatic send_idles(input int count);
    for (int index = 0; index < count; index++) begin
      send_frame(CODE_IDLE);
    end
  endtask

  // Wait until the frames sent so far are decoded and reported
  task automatic settle();
    while (user_bits > 0) begin
      @(posedge clk_bunch_root);
    end
    repeat (4) @(posedge clk_bunch_root);
  endtask

  // Pop one entry and return its fields
  task automatic pop_entry(output logic [15:0] crossing, output logic [15:0] event_number,
                           output logic [3:0] dropped);
    int wait_cycles = 0;
    while (!queue_valid && wait_cycles < 100) begin
      @(posedge clk_core_root);
      wait_cycles++;
    end
    crossing = queue_crossing;
    event_number = queue_event;
    dropped = queue_dropped;
    @(negedge clk_core_root);
    queue_pop = 1'b1;
    @(negedge clk_core_root);
    queue_pop = 1'b0;
  endtask

  logic [15:0] popped_crossing;
  logic [15:0] popped_event;
  logic [3:0]  popped_dropped;
  logic        toggle_before;
  int          count_before;
  logic [4:0]  frame;
  logic [4:0]  upset_value;
  int          phantom_cycles;

  // Pop every waiting entry
  task automatic drain_queue();
    logic [15:0] crossing;
    logic [15:0] event_number;
    logic [3:0]  dropped;
    repeat (8) @(posedge clk_core_root);
    while (queue_valid) begin
      pop_entry(crossing, event_number, dropped);
      repeat (4) @(posedge clk_core_root);
    end
  endtask

  initial begin
    #100;
    bunch_rst_n = 3'b111;
    core_rst_n = 3'b111;

    $display("hunting for the frame from a misaligned start");
    send_bits(5'b00001, 2);
    send_idles(3);
    settle();
    check(!trigger_locked_bunch, "lock after too few aligned frames");
    send_idles(8);
    settle();
    check(trigger_locked_bunch, "lock after aligned IDLE frames");

    $display("stamping a trigger");
    send_frame(CODE_TRIG);
    settle();
    check(triggers_seen == 1, "one trigger decoded");
    check(last_trigger_event == 16'd0, "first event number is 0");

    $display("BCR then TRIG");
    count_before = bcr_count_bunch;
    send_frame(CODE_BCR);
    send_frame(CODE_TRIG);
    settle();
    check(bcr_seen == 1, "BCR forwarded");
    check(last_trigger_crossing == bcr_crossing + 16'(5 - LATENCY),
          $sformatf("TRIG after the BCR at crossing %0d stamped %0d", bcr_crossing, last_trigger_crossing));
    check(last_trigger_count == 3'(count_before) && bcr_count_bunch == 3'(count_before + 1),
          $sformatf("TRIG after the BCR in count %0d, now %0d", last_trigger_count, bcr_count_bunch));

    $display("ECR then TRIG");
    send_frame(CODE_ECR);
    send_frame(CODE_TRIG);
    settle();
    check(last_trigger_event == 16'd0, "event number cleared by ECR");
    check(ecr_seen == 1, "ECR forwarded");
    send_idles(8);

    $display("correcting every single-bit error");
    for (int code_index = 0; code_index < 4; code_index++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        automatic int trig_before = triggers_seen;
        automatic int bcr_before = bcr_seen;
        automatic int ecr_before = ecr_seen;
        case (code_index)
          0: frame = CODE_IDLE;
          1: frame = CODE_TRIG;
          2: frame = CODE_BCR;
          default: frame = CODE_ECR;
        endcase
        frame[bit_index] = !frame[bit_index];
        toggle_before = trigger_corrected_toggle;
        send_frame(frame);
        settle();
        check(trigger_corrected_toggle != toggle_before, $sformatf("frame %b reported as corrected", frame));
        check((triggers_seen - trig_before) == (code_index == 1 ? 1 : 0), $sformatf("frame %b TRIG decode", frame));
        check((bcr_seen - bcr_before) == (code_index == 2 ? 1 : 0), $sformatf("frame %b BCR decode", frame));
        check((ecr_seen - ecr_before) == (code_index == 3 ? 1 : 0), $sformatf("frame %b ECR decode", frame));
        check(trigger_locked_bunch, "lock kept through corrections");
        send_idles(6);
      end
    end

    $display("uncorrectable frames");
    toggle_before = trigger_error_toggle;
    count_before = triggers_seen;
    for (int index = 0; index < 7; index++) begin
      send_frame(UNCORRECTABLE);
    end
    settle();
    check(trigger_locked_bunch, "lock kept after seven uncorrectable frames");
    check(triggers_seen == count_before, "uncorrectable frames decode nothing");
    send_idles(1);
    for (int index = 0; index < 8; index++) begin
      send_frame(UNCORRECTABLE);
    end
    settle();
    check(!trigger_locked_bunch, "lock dropped after eight uncorrectable frames");
    send_idles(6);
    settle();
    check(trigger_locked_bunch, "lock regained");

    $display("corrected frames in a row");
    for (int index = 0; index < 7; index++) begin
      send_frame(CODE_IDLE ^ 5'b00100);
    end
    settle();
    check(trigger_locked_bunch, "lock kept after seven corrected frames");
    send_idles(1);
    for (int index = 0; index < 8; index++) begin
      send_frame(CODE_IDLE ^ 5'b00100);
    end
    settle();
    check(!trigger_locked_bunch, "lock dropped after eight corrected frames");
    send_idles(6);
    settle();
    check(trigger_locked_bunch, "lock regained after corrected frames");

    $display("TRIG frames while hunting, then IDLE frames");
    for (int index = 0; index < 8; index++) begin
      send_frame(UNCORRECTABLE);
    end
    for (int index = 0; index < 6; index++) begin
      send_frame(CODE_TRIG);
    end
    send_idles(12);
    settle();
    check(trigger_locked_bunch, "lock after the TRIG burst and IDLE frames");
    count_before = corrected_seen;
    send_idles(20);
    settle();
    check(corrected_seen == count_before, $sformatf("%0d of 20 IDLE frames read as corrected",
                                                   corrected_seen - count_before));
    count_before = triggers_seen;
    send_frame(CODE_TRIG);
    settle();
    check(triggers_seen == count_before + 1, "TRIG after the hunt decoded");

    $display("corrected frames after frames that were not exact");
    count_before = triggers_seen;
    send_frame(CODE_TRIG ^ 5'b00010);
    send_frame(CODE_TRIG ^ 5'b01000);
    send_idles(1);
    send_frame(UNCORRECTABLE);
    send_frame(CODE_TRIG ^ 5'b00001);
    send_idles(2);
    settle();
    check(triggers_seen == count_before + 1, $sformatf("%0d of 3 corrected TRIG frames executed, expected 1",
                                                      triggers_seen - count_before));
    check(trigger_locked_bunch, "lock kept");
    drain_queue();

    // Move the frames by one to four bits, inserting the last bits of an IDLE frame, so that every frame read at
    // the old phase is one rotation of IDLE
    for (int shift = 1; shift <= 4; shift++) begin
      automatic int commands_before;
      automatic int reports_before;
      automatic int corrected_before;
      automatic int errors_before;
      automatic int unlocks_before;
      automatic int locks_before;
      $display("phase slip of %0d bits in traffic", shift);
      send_idles(6);
      send_frame(CODE_TRIG);
      send_idles(2);
      settle();
      check(trigger_locked_bunch, "locked before the slip");
      commands_before = triggers_seen + bcr_seen + ecr_seen;
      reports_before = corrected_seen + errors_seen;
      corrected_before = corrected_seen;
      errors_before = errors_seen;
      unlocks_before = unlocks_seen;
      locks_before = locks_seen;
      send_bits(CODE_IDLE, shift);
      send_idles(10);
      settle();
      $display("slip of %0d bits: %0d commands executed, %0d frames corrected, %0d uncorrectable, %0d unlocks",
               shift, triggers_seen + bcr_seen + ecr_seen - commands_before, corrected_seen - corrected_before,
               errors_seen - errors_before, unlocks_seen - unlocks_before);
      check(triggers_seen + bcr_seen + ecr_seen - commands_before <= 1,
            $sformatf("slip of %0d bits executed %0d commands", shift,
                      triggers_seen + bcr_seen + ecr_seen - commands_before));
      check(corrected_seen + errors_seen - reports_before == 8,
            $sformatf("slip of %0d bits reported %0d frames, expected 8", shift,
                      corrected_seen + errors_seen - reports_before));
      check(unlocks_seen == unlocks_before + 1, $sformatf("slip of %0d bits dropped the lock %0d times", shift,
                                                          unlocks_seen - unlocks_before));
      send_idles(8);
      settle();
      check(trigger_locked_bunch && locks_seen == locks_before + 1, "lock regained at the new phase");
      count_before = triggers_seen;
      send_frame(CODE_TRIG);
      send_idles(2);
      settle();
      check(triggers_seen == count_before + 1, "TRIG at the new phase decoded");
      drain_queue();
    end

    $display("ECR frames apart");
    count_before = ecr_seen;
    send_frame(CODE_ECR);
    send_idles(1);
    send_frame(CODE_ECR ^ 5'b00100);
    send_frame(CODE_TRIG);
    send_frame(CODE_ECR);
    send_idles(8);
    settle();
    check(ecr_seen == count_before + 3, $sformatf("%0d of 3 ECR frames executed", ecr_seen - count_before));
    check(trigger_locked_bunch, "lock kept");

    $display("trigger line held low after lock");
    begin
      automatic int ecr_before;
      automatic int errors_before;
      automatic int corrected_before;
      automatic int unlocks_before;
      automatic int locks_before;
      automatic int frames_before [2];
      automatic int triggers_before;
      send_idles(4);
      settle();
      repeat (60) @(posedge clk_bunch_root);
      check(trigger_locked_bunch, "locked before the line falls");
      ecr_before = ecr_seen;
      errors_before = errors_seen;
      corrected_before = corrected_seen;
      unlocks_before = unlocks_seen;
      locks_before = locks_seen;
      frames_before = '{frame_count[0], frame_count[1]};
      triggers_before = triggers_seen;
      for (int index = 0; index < 40; index++) begin
        send_frame(5'b00000);
      end
      settle();
      $display("line low for 40 frames: %0d ECR executed, %0d frames uncorrectable, %0d unlocks, %0s now",
               ecr_seen - ecr_before, errors_seen - errors_before, unlocks_seen - unlocks_before,
               trigger_locked_bunch ? "locked" : "hunting");
      check(unlocks_seen == unlocks_before + 1 && !trigger_locked_bunch, "lock dropped and not regained");
      check(locks_seen == locks_before, "no lock while the line is low");
      repeat (40) @(posedge clk_bunch_root);
      check(ecr_seen == ecr_before + 1, $sformatf("%0d ECR executed, expected 1", ecr_seen - ecr_before));
      check(frame_count[0] == frames_before[0] + 1 && frame_count[1] == frames_before[1] + 1,
            $sformatf("%0d and %0d frames sent, expected one ECR on each line", frame_count[0] - frames_before[0],
                      frame_count[1] - frames_before[1]));
      check(frame_word[0][14:12] == 3'b010, "the frame sent is an ECR");
      check(errors_seen == errors_before + 8, $sformatf("TRIGGER_ERROR_COUNT rose by %0d, expected 8",
                                                        errors_seen - errors_before));
      check(corrected_seen == corrected_before, "no frame counted as corrected");
      check(triggers_seen == triggers_before, "no trigger from the low line");
      send_idles(8);
      settle();
      check(trigger_locked_bunch, "lock regained on IDLE frames");
    end

    $display("draining the queue");
    while (queue_valid) begin
      pop_entry(popped_crossing, popped_event, popped_dropped);
      repeat (4) @(posedge clk_core_root);
    end
    repeat (20) @(posedge clk_core_root);
    check(queue_empty, "queue empty after draining");

    $display("outvoting an upset copy of the write pointer");
    upset_value = u_queue.g_write_pointer[0].u_copy.copy_q ^ 5'b00001;
    force u_queue.g_write_pointer[0].u_copy.copy_q = upset_value;
    phantom_cycles = 0;
    repeat (40) begin
      @(negedge clk_core_root);
      phantom_cycles += int'(queue_valid || !queue_empty);
    end
    release u_queue.g_write_pointer[0].u_copy.copy_q;
    check(phantom_cycles == 0, $sformatf("core side saw an entry in %0d cycles", phantom_cycles));
    repeat (4) @(posedge clk_bunch_root);
    check(u_queue.g_write_pointer[0].u_copy.copy_q == u_queue.g_write_pointer[1].u_copy.copy_q,
          "upset copy rewritten after its release");

    $display("filling the queue past its depth");
    send_frame(CODE_ECR);
    for (int index = 0; index < 17; index++) begin
      send_frame(CODE_TRIG);
    end
    settle();
    repeat (6) @(posedge clk_core_root);
    check(queue_full, "queue full after sixteen triggers");
    for (int index = 0; index < 16; index++) begin
      pop_entry(popped_crossing, popped_event, popped_dropped);
      check(popped_event == 16'(index), $sformatf("entry %0d event number %0d", index, popped_event));
      check(popped_dropped == 4'd0, $sformatf("entry %0d dropped count %0d", index, popped_dropped));
    end
    send_frame(CODE_TRIG);
    settle();
    pop_entry(popped_crossing, popped_event, popped_dropped);
    check(popped_event == 16'd17, $sformatf("trigger after the dropped one is event 17, read %0d", popped_event));
    check(popped_dropped == 4'd1, $sformatf("dropped count 1 carried, read %0d", popped_dropped));
    check(popped_crossing == last_trigger_crossing, "entry crossing equals the stamp");

    $display("flushing the queue by a core reset");
    send_frame(CODE_TRIG);
    send_frame(CODE_TRIG);
    settle();
    core_rst_n = 3'b000;
    #30;
    core_rst_n = 3'b111;
    repeat (30) @(posedge clk_bunch_root);
    check(!queue_valid, "queue empty after a core reset");
    send_frame(CODE_TRIG);
    settle();
    pop_entry(popped_crossing, popped_event, popped_dropped);
    check(popped_dropped == 4'd15, "first trigger after a flush carries 15");

    $display("forwarding BCR with its delay");
    send_idles(4);
    count_before = frame_count[0];
    send_frame(CODE_BCR);
    settle();
    count_before = last_bit_tick;
    repeat (25) @(posedge clk_bunch_root);
    $display("BCR frame %h on line 0 after %0d crossings", frame_word[0], frame_start_tick[0] - count_before);
    check(frame_count[0] > 0 && frame_count[1] > 0, "BCR frame on both lines");
    check(frame_word[0][14:12] == 3'b001, "BCR opcode");
    check(frame_word[0] == frame_word[1], "same BCR frame on both lines");
    check(int'(frame_word[0][11:0]) == frame_start_tick[0] - count_before,
          $sformatf("BCR payload %0d equals the delay %0d", frame_word[0][11:0],
                    frame_start_tick[0] - count_before));

    $display("SPI command and a forwarded ECR");
    frame_history[0].delete();
    frame_history[1].delete();
    @(negedge clk_core_root);
    command_opcode = 3'd5;
    command_lines = 2'b10;
    command_payload = 12'hABC;
    command_issue = 1'b1;
    @(negedge clk_core_root);
    command_issue = 1'b0;
    check(command_busy, "busy right after the issue");
    send_frame(CODE_ECR);
    settle();
    count_before = last_bit_tick;
    repeat (30) @(posedge clk_bunch_root);
    repeat (30) @(posedge clk_bunch_root);
    check(frame_history[0].size() == 1, "one frame on line 0");
    check(frame_history[1].size() == 2, "two frames on line 1");
    check(frame_history[1][0] == {1'b1, 3'd5, 12'hABC}, "SPI frame started first on line 1");
    check(frame_history[0][0][14:12] == 3'b010 && frame_history[1][1] == frame_history[0][0],
          "ECR on both lines after the SPI frame");
    check(int'(frame_word[0][11:0]) == frame_start_tick[0] - count_before, "ECR payload equals its delay");
    repeat (10) @(posedge clk_bunch_root);
    check(!command_busy, "busy cleared after the frame");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
