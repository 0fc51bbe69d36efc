// Upsets of the flops that start an action
`timescale 1ns / 1ps

`define NAME(flop) `"flop`"

// Fail on a name that is not one flop
`define ONE_FLOP(flop) \
  if ($bits(flop) != 1) begin \
    $display("FAIL %s is %0d bits wide, expected one flop", `NAME(flop), $bits(flop)); \
    h.failed++; \
  end

// Hold one flop at 1 for one bunch cycle
// It is released just before the next rising edge and keeps the 1 into that edge, where its own
// clock loads it again, so whatever samples it sees the 1 at one edge.
`define HOLD(flop) \
  $display("upset_action: hold %s at 1", `NAME(flop)); \
  `ONE_FLOP(flop) \
  @(posedge h.bunch_clk); \
  #1; \
  force flop = 1'b1; \
  #23; \
  release flop;

// Invert one flop just after a rising bunch edge
// A released flop keeps the inverted value until its own clock loads it again, as after a strike.
`define FLIP(flop) \
  $display("upset_action: flip %s", `NAME(flop)); \
  `ONE_FLOP(flop) \
  @(posedge h.bunch_clk); \
  #1; \
  flip_value = flop; \
  force flop = ~flip_value; \
  #0.1; \
  release flop;

module upset_action_tb;

  core_harness h ();

  // Trigger-line code beyond the harness's
  localparam logic [4:0] TRIGGER_BCR = 5'b10011;

  // Registers beyond the harness's
  localparam logic [6:0] TRIGGER_COUNT     = 7'h10;
  localparam logic [6:0] EVENT_COUNT       = 7'h14;
  localparam logic [6:0] EXPIRED_HIT_COUNT = 7'h1A;

  // TRIGGER_LATENCY after reset, and the frames from an event's hits to its TRIG
  // With 38 frames the trigger crossing lies four crossings before the hits are sent.
  localparam int LATENCY        = 200;
  localparam int TRIGGER_FRAMES = 38;

  logic        flip_value;
  logic [15:0] data;
  string       test_name;

  // Count falling bunch edges
  int bunch_cycle = 0;

  always @(negedge h.bunch_clk) begin
    bunch_cycle++;
  end

  // Wait for the end of a trigger-line frame
  // The harness starts the next frame at the next falling edge.
  task automatic align();
    do begin
      @(negedge h.bunch_clk);
      #1;
    end while (h.trigger_position != 0);
  endtask

  // Send one trigger-line frame from a frame boundary
  task automatic send_frame(input logic [4:0] code);
    h.check(h.trigger_position == 0, $sformatf("frame %05b sent off the frame boundary", code));
    force h.trigger_frame = code;
    repeat (5) @(negedge h.bunch_clk);
    #1;
    release h.trigger_frame;
  endtask

  // Wait a number of crossings
  task automatic wait_crossings(input int count);
    repeat (count) @(negedge h.bunch_clk);
  endtask

  // Event under way and its record
  // The first trigger accepted after a reset carries a dropped count of 15.
  logic [15:0] event_crossing;
  logic [31:0] event_hits [12];
  int          event_trigger_cycle;
  int          next_event = 0;
  logic [3:0]  next_dropped = 4'd15;
  logic [11:0] next_errors = '0;

  // Send a hit on every link for one crossing and plan its TRIG
  task automatic send_hits();
    align();
    event_crossing = h.dut.crossing_bunch + 16'd6 + 16'(5 * TRIGGER_FRAMES) - 16'(LATENCY);
    event_trigger_cycle = bunch_cycle + 5 * TRIGGER_FRAMES;
    // Keep this loop rolled. Unrolled, it copies the harness's 8b/10b encoder 48 times at every call
    // site, and the bench takes minutes to compile.
    /*verilator unroll_disable*/
    for (int link = 0; link < 12; link++) begin
      event_hits[link] = {event_crossing[7:0], 10'(12 * next_event + link + 1), 10'(29 * link + 5), 4'(link)};
      h.send_hit(link, event_hits[link]);
    end
  endtask

  // Send the planned TRIG
  task automatic send_trigger();
    h.check(bunch_cycle <= event_trigger_cycle, $sformatf("TRIG of event %0d planned before now", next_event));
    while (bunch_cycle < event_trigger_cycle) begin
      @(negedge h.bunch_clk);
      #1;
    end
    send_frame(h.TRIGGER_TRIG);
  endtask

  // Count the trailers received
  function automatic int trailers();
    int count = 0;
    foreach (h.u_lanes.words[index]) begin
      if (h.u_lanes.words[index][63:60] == 4'hE) begin
        count++;
      end
    end
    return count;
  endfunction

  // Wait up to 50 us for a number of trailers, then for any word behind them
  task automatic wait_trailers(input int count);
    for (int cycle = 0; cycle < 2000 && trailers() < count; cycle++) begin
      @(negedge h.bunch_clk);
    end
    #2000;
  endtask

  // Describe the words received
  function automatic string describe();
    int          headers = 0;
    int          hits = 0;
    logic [11:0] flushed = '0;
    logic [3:0]  dropped = '0;
    foreach (h.u_lanes.words[index]) begin
      case (h.u_lanes.words[index][63:60])
        4'hA: begin
          headers++;
          flushed |= h.u_lanes.words[index][23:12];
          dropped |= h.u_lanes.words[index][27:24];
        end
        4'h5: hits++;
        default: ;
      endcase
    end
    return $sformatf("%0d words, %0d headers, %0d hits, %0d trailers, flushed flags %03h, dropped count %0d",
                     h.u_lanes.words.size(), headers, hits, trailers(), flushed, dropped);
  endfunction

  // Check that the lanes carried exactly the planned event's record
  task automatic check_record(input string when);
    logic [63:0] expected [$];
    bit          same;
    expected.push_back({4'hA, 16'(next_event), event_crossing, next_dropped, 12'd0, 12'hFFF});
    for (int link = 0; link < 12; link++) begin
      expected.push_back({4'h5, 4'(link), 24'd0, event_hits[link]});
    end
    expected.push_back({4'hE, 16'(next_event), 12'd12, next_errors, 1'b0, 19'd0});
    same = h.u_lanes.words.size() == expected.size();
    foreach (expected[index]) begin
      if (same && h.u_lanes.words[index] != expected[index]) begin
        same = 1'b0;
        $display("upset_action: %s: word %0d is %016h, expected %016h", when, index, h.u_lanes.words[index], expected[index]);
      end
    end
    h.check(same, $sformatf("%s: record of event %0d has %s, expected 14 words, 12 hits, dropped count %0d, no flags",
                            when, next_event, describe(), next_dropped));
    h.check(h.u_lanes.code_errors == 0, $sformatf("%s: %0d code errors on the lanes", when, h.u_lanes.code_errors));
    next_event++;
    next_dropped = 4'd0;
    next_errors = '0;
    h.u_lanes.words.delete();
  endtask

  // Run one event with nothing struck
  task automatic run_event(input string when);
    send_hits();
    send_trigger();
    wait_trailers(1);
    check_record(when);
  endtask

  // Check the command frames sent since the last check
  task automatic check_no_frames(input string when);
    h.check(h.line0_frames.size() == 0 && h.line1_frames.size() == 0,
            $sformatf("%s: %0d frames on line 0 and %0d on line 1, expected none", when, h.line0_frames.size(),
                      h.line1_frames.size()));
    foreach (h.line0_frames[index]) begin
      $display("upset_action: %s: frame %016b on line 0", when, h.line0_frames[index]);
    end
    h.line0_frames.delete();
    h.line1_frames.delete();
  endtask

  // Read a register and compare it
  task automatic expect_register(input logic [6:0] address, input logic [15:0] value, input string what);
    h.read(address, data);
    h.check(data == value, $sformatf("%s reads %0d, expected %0d", what, data, value));
  endtask

`ifdef TRIGGER_VALID_FLOP
  // Decoder pulses held for one bunch cycle
  task automatic test_pulses();
    $display("upset_action: first event");
    run_event("first event");
    check_no_frames("first event");

    `HOLD(`TRIGGER_VALID_FLOP)
    #15000;
    h.check(h.u_lanes.words.size() == 0, $sformatf("trigger_valid held: the lanes carried %s, expected nothing",
                                                   describe()));
    h.u_lanes.words.delete();

    `HOLD(`FORWARD_BCR_FLOP)
    #2000;
    check_no_frames("forward_bcr held");

    `HOLD(`FORWARD_ECR_FLOP)
    #2000;
    check_no_frames("forward_ecr held");

    $display("upset_action: event after the strikes");
    run_event("event after the strikes");
    // Two triggers and the first one's dropped count of 15
    expect_register(TRIGGER_COUNT, 16'd17, "TRIGGER_COUNT");
    expect_register(EVENT_COUNT, 16'd2, "EVENT_COUNT");
  endtask
`endif

`ifdef BCR_COUNT_FLOP
  // Flip one flop of the BCR count while an event's hits wait at the prefetch heads
  // Either the queue is empty, or the TRIG was decoded one bunch cycle before and its trigger is on
  // its way into the core. The TRIG's five bits go out at the five falling edges after
  // event_trigger_cycle, and its last bit is sampled at the rising edge after them.
  task automatic strike_count(input bit synchronizer, input bit pending, input string when);
    logic [15:0] expired_before;
    h.read(EXPIRED_HIT_COUNT, expired_before);
    $display("upset_action: %s", when);
    send_hits();
    fork
      send_trigger();
      begin
        if (pending) begin
          while (bunch_cycle < event_trigger_cycle + 6) begin
            @(negedge h.bunch_clk);
            #1;
          end
        end else begin
          wait_crossings(80);
        end
        if (synchronizer) begin
          `FLIP(`BCR_COUNT_SYNC_FLOP)
        end else begin
          `FLIP(`BCR_COUNT_FLOP)
        end
      end
    join
    wait_trailers(1);
    check_record(when);
    expect_register(EXPIRED_HIT_COUNT, expired_before, $sformatf("%s: EXPIRED_HIT_COUNT", when));
  endtask

  // BCR count flipped at count 2
  task automatic test_bcr_count();
    $display("upset_action: two BCRs");
    repeat (2) begin
      align();
      send_frame(TRIGGER_BCR);
      wait_crossings(LATENCY + 20);
    end
    h.line0_frames.delete();
    h.line1_frames.delete();
    h.check(h.dut.bcr_count_bunch == 3'd2, $sformatf("BCR count %0d after two BCRs", h.dut.bcr_count_bunch));

    strike_count(0, 0, "count copy flipped, queue empty");
    strike_count(1, 0, "count synchronizer flipped, queue empty");
    strike_count(0, 1, "count copy flipped, trigger on its way");
    strike_count(1, 1, "count synchronizer flipped, trigger on its way");
  endtask
`endif

`ifdef REQUEST_TOGGLE_FLOP_A
  // Flip two SPI request toggle copies between frames
  task automatic flip_toggle_copies();
    #1000;
    `FLIP(`REQUEST_TOGGLE_FLOP_A)
    #500;
    `FLIP(`REQUEST_TOGGLE_FLOP_B)
    #2000;
  endtask

  // SPI request toggle copies flipped after a clear
  task automatic test_toggle();
    $display("upset_action: LINK_ERROR set, cleared and set again");
    h.send_hit(0, {8'h40, 20'hFFFFF, 4'h0});
    #2000;
    expect_register(h.LINK_ERROR, 16'h0001, "LINK_ERROR after a reserved address");
    h.write(h.LINK_ERROR, 16'h0001);
    h.send_hit(0, {8'h40, 20'hFFFFF, 4'h0});
    #2000;
    flip_toggle_copies();

    // The frame after two upset copies is dropped, so send one that reads CHIP_ID
    h.frame({1'b0, 7'h00, 24'd0});
    expect_register(h.LINK_ERROR, 16'h0001, "LINK_ERROR after two toggle copies flipped (clear executed again)");
    h.write(h.LINK_ERROR, 16'h0001);
    expect_register(h.LINK_ERROR, 16'h0000, "LINK_ERROR after the next clear");

    $display("upset_action: COUNTER_CLEAR, then one event");
    next_errors = 12'h001;
    run_event("event before the clear");
    h.write(h.CONTROL, 16'h0007);
    run_event("event after the clear");
    flip_toggle_copies();
    h.frame({1'b0, 7'h00, 24'd0});
    expect_register(EVENT_COUNT, 16'd1, "EVENT_COUNT after two toggle copies flipped (clear executed again)");
  endtask
`endif

`ifdef CHANNEL_REQUEST_FLOP
  // Flip one flop of a channel's flush while the event's hits wait at the prefetch heads
  task automatic strike_channel(input int strike, input string when);
    $display("upset_action: %s", when);
    send_hits();
    wait_crossings(80);
    case (strike)
      0: begin
        `FLIP(`CHANNEL_REQUEST_FLOP)
      end
      1: begin
        `FLIP(`CHANNEL_SIDE_FLUSH_FLOP)
      end
      default: begin
        `FLIP(`CHANNEL_FLUSH_FLOP)
      end
    endcase
    send_trigger();
    wait_trailers(1);
    check_record(when);
  endtask

  // Flush handshakes and channel flush flags flipped in traffic
  task automatic test_flush();
    strike_channel(0, "channel handshake request flipped, hits waiting");
    strike_channel(1, "channel handshake flush flag flipped, hits waiting");
    strike_channel(2, "channel flush_q flipped, hits waiting");

    // Strike the output crossing once the lanes carry the record's header and three hits
    $display("upset_action: output crossing request flipped, record on the lanes");
    send_hits();
    send_trigger();
    for (int cycle = 0; cycle < 2000 && h.u_lanes.words.size() < 4; cycle++) begin
      @(negedge h.bunch_clk);
    end
    h.check(h.u_lanes.words.size() == 4, $sformatf("%0d words on the lanes before the strike, expected 4",
                                                   h.u_lanes.words.size()));
    `FLIP(`OUTPUT_REQUEST_FLOP)
    wait_trailers(1);
    check_record("output crossing request flipped");

    // Strike the queue at the edge that samples the TRIG's last bit
    $display("upset_action: queue request flipped, trigger decoded");
    send_hits();
    send_trigger();
    `FLIP(`QUEUE_REQUEST_FLOP)
    wait_trailers(1);
    check_record("queue request flipped");

    $display("upset_action: event after the strikes");
    run_event("event after the strikes");
  endtask
`endif

`ifdef BCR_AGE_FLOP
  // Send a BCR while an SPI command frame is on the lines and check its forwarded frame
  // The age is the count of bunch periods from the edge that samples the BCR's last bit to the edge
  // that launches the forwarded start bit, which the receiver sees at the falling edge after it.
  task automatic forward_waiting_bcr(input bit strike, input string when);
    int          last_bit_cycle;
    int          start_cycle;
    int          expected_age;
    logic [15:0] spi_frame;
    logic [15:0] bcr_frame;

    $display("upset_action: %s", when);
    h.line0_frames.delete();
    h.line1_frames.delete();

    // Send the BCR once the SPI command frame has started
    // The frame starts before the CMD_ISSUE write returns, so the BCR is sent from a second thread.
    h.write(h.CMD_PAYLOAD, 16'h05A5);
    fork
      h.write(h.CMD_ISSUE, 16'h001D);
      begin
        for (int cycle = 0; cycle < 400 && !h.cmd_out[0]; cycle++) begin
          @(negedge h.bunch_clk);
          #1;
        end
        h.check(h.cmd_out[0], $sformatf("%s: no SPI frame on line 0", when));
        align();
        send_frame(TRIGGER_BCR);
        last_bit_cycle = bunch_cycle;
      end
    join
    for (int cycle = 0; cycle < 10 && !h.dut.u_command.bcr_waiting; cycle++) begin
      @(negedge h.bunch_clk);
      #1;
    end
    h.check(h.dut.u_command.bcr_waiting, $sformatf("%s: the BCR does not wait", when));

    // Strike the age two cycles into the wait
    wait_crossings(2);
    if (strike) begin
      `FLIP(`BCR_AGE_FLOP)
      #2;
      h.check(h.dut.u_command.bcr_waiting, $sformatf("%s: the BCR left before the strike", when));
    end

    // Time the forwarded start bit
    start_cycle = 0;
    for (int cycle = 0; cycle < 60 && start_cycle == 0; cycle++) begin
      @(negedge h.bunch_clk);
      #1;
      if (h.command_bits[0] == 1 && h.line0_frames.size() == 1) begin
        start_cycle = bunch_cycle;
      end
    end
    wait_crossings(20);
    expected_age = start_cycle - 1 - last_bit_cycle;

    h.check(h.line0_frames.size() == 2 && h.line1_frames.size() == 2,
            $sformatf("%s: %0d frames on line 0 and %0d on line 1, expected 2", when, h.line0_frames.size(),
                      h.line1_frames.size()));
    if (h.line0_frames.size() == 2 && h.line1_frames.size() == 2) begin
      spi_frame = h.line0_frames[0];
      bcr_frame = h.line0_frames[1];
      $display("upset_action: %s: SPI frame %04h, BCR frame %04h, payload %0d, BCR sampled %0d periods before its start bit",
               when, spi_frame, bcr_frame, bcr_frame[11:0], expected_age);
      h.check(spi_frame == 16'hD5A5, $sformatf("%s: SPI frame %04h, expected d5a5", when, spi_frame));
      h.check(bcr_frame[15:12] == 4'b1001, $sformatf("%s: frame %04h after the SPI frame is no BCR", when, bcr_frame));
      h.check(int'(bcr_frame[11:0]) == expected_age,
              $sformatf("%s: BCR payload %0d, expected the age %0d", when, bcr_frame[11:0], expected_age));
      h.check(h.line1_frames[0] == spi_frame && h.line1_frames[1] == bcr_frame,
              $sformatf("%s: line 1 carried %04h and %04h", when, h.line1_frames[0], h.line1_frames[1]));
    end
    h.line0_frames.delete();
    h.line1_frames.delete();
  endtask

  // BCR age copy flipped while the BCR waits behind an SPI command frame
  task automatic test_ages();
    forward_waiting_bcr(0, "BCR behind an SPI frame, nothing struck");
    forward_waiting_bcr(1, "BCR behind an SPI frame, age bit 3 flipped");

    $display("upset_action: event after the strike");
    run_event("event after the strike");
  endtask
`endif

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    $display("upset_action: %s, reset", test_name);
    h.start();
    case (test_name)
`ifdef TRIGGER_VALID_FLOP
      "pulses": test_pulses();
`endif
`ifdef BCR_COUNT_FLOP
      "bcr_count": test_bcr_count();
`endif
`ifdef REQUEST_TOGGLE_FLOP_A
      "toggle": test_toggle();
`endif
`ifdef CHANNEL_REQUEST_FLOP
      "flush": test_flush();
`endif
`ifdef BCR_AGE_FLOP
      "ages": test_ages();
`endif
      default: begin
        $display("FAIL no test named '%s' in this build", test_name);
        h.failed++;
      end
    endcase
    h.finish();
  end

  initial begin
    #400us;
    $display("FAIL watchdog");
    h.failed++;
    h.finish();
  end

endmodule
