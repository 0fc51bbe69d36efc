// Copy upsets in the chip bench

// Drop one edge of a clock gate's output
// Every copy of a triplicated register has a gate of its own, so a copy that misses one update
// differs from its siblings as after an upset, until the voters rewrite it. The module is bound
// into every gate cell and acts only in the cells that the plan names, which it finds by its own
// instance path, since that path reads the same in the RTL and in a flattened netlist.
module roc_tb_gate_strike (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string path;
    int    strikes [$];

    // Find the strikes aimed at this cell, once the plan is read
    #2;
    path = $sformatf("%m");
    for (int index = 0; index < roc_tb.u_upset.strike_gates.size(); index++) begin
      if (contains(path, roc_tb.u_upset.strike_gates[index])) begin
        strikes.push_back(index);
      end
    end

    // Wait for each strike's time, then hold the gated clock low over the next edge that the gate opens for
    // Only delays are used, since an event control here would be evaluated in every gate cell of the chip.
    foreach (strikes[number]) begin
      automatic int strike = strikes[number];
      if (roc_tb.u_upset.strike_times[strike] > $realtime) begin
        #(roc_tb.u_upset.strike_times[strike] - $realtime);
      end
      for (int waited = 0; waited < 2000 && (CLK || !(GATE || SCE)); waited++) begin
        #1;
      end
      if (!CLK && (GATE || SCE)) begin
        force sg13g2_slgcp_1.GCLK = 1'b0;
        while (!CLK) begin
          #1;
        end
        while (CLK) begin
          #1;
        end
        release sg13g2_slgcp_1.GCLK;
        roc_tb.u_upset.strikes_done++;
        $display("upset: dropped one edge of %s at %0.3f us", roc_tb.u_upset.strike_gates[strike],
                 $realtime / 1000.0);
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 roc_tb_gate_strike u_strike (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);

// Compare each event's lane burst with the first event's
// The run's events are identical, so a masked upset must leave the burst's start after its TRIG frame,
// its word count and its length as they are, to the cycle.
module roc_tb_upset_check;

  import roc_tb_pkg::*;

  localparam logic [4:0] TRIG_CODE = 5'b01101;

  string   plan = "";
  string   strike_gates [$];
  realtime strike_times [$];
  realtime trigger_times [$];
  int      triggers_sent = 0;
  int      strikes_done = 0;
  realtime trigger_time = 0.0;

  // Lane bursts: start after the TRIG frame, words and length
  int      bursts = 0;
  realtime burst_start = 0.0;
  realtime last_edge = -1000.0;
  int      words_before = 0;
  realtime burst_latency [$];
  int      burst_words [$];
  realtime burst_length [$];

  // Strike a gate at a given time
  function automatic void strike(string gate, realtime at);
    strike_gates.push_back(gate);
    strike_times.push_back(at);
  endfunction

  initial begin
    string copy_gate;
    #1;
    for (int item = 0; item < TRIGGER_ITEMS && trigger_items[item][39:32] != 8'hFF; item++) begin
      if (trigger_items[item][36:32] == TRIG_CODE) begin
        trigger_times.push_back(25.0 * real'(trigger_items[item][31:0]));
      end
    end

    void'($value$plusargs("strike=%s", plan));
    if (plan != "queue_written") begin
      fail($sformatf("no strike plan named '%s'", plan));
    end else if (trigger_times.size() != 5) begin
      fail($sformatf("the run has %0d TRIG frames, the plan needs 5", trigger_times.size()));
    end else begin
      // Strike copies 1, 2 and 0 of the queue's written flag as events 2 to 4 are accepted, and compare every
      // event with the first
      for (int copy = 0; copy < 3; copy++) begin
        copy_gate = $sformatf("u_queue.u_written.g_copy[%0d].u_copy.u_gate", (copy + 1) % 3);
        strike(copy_gate, trigger_times[copy + 1]);
      end
    end
    $display("upset: plan %s, %0d strikes in %0d events", plan, strike_gates.size(), trigger_times.size());
  end

  // Note each TRIG frame as the bench starts it
  always @(roc_tb.trigger_item) begin
    if (roc_tb.trigger_item > 0 && trigger_items[roc_tb.trigger_item - 1][36:32] == TRIG_CODE) begin
      triggers_sent++;
      trigger_time = $realtime;
    end
  end

  // Compare a burst with the first, its start as it begins and its words and length once it has ended
  function automatic void judge_start(int index);
    if (index > 0 && (burst_latency[index] > burst_latency[0] + 1.0 || burst_latency[index] < burst_latency[0] - 1.0)) begin
      fail($sformatf("lane burst %0d starts %0.1f ns after its TRIG frame, the first %0.1f ns after", index + 1,
                     burst_latency[index], burst_latency[0]));
    end
  endfunction

  function automatic void judge_end(int index);
    $display("upset: lane burst %0d, %0.1f ns after TRIG frame %0d, %0d words, %0.1f ns long", index + 1,
             burst_latency[index], index + 1, burst_words[index], burst_length[index]);
    if (index > 0 && burst_words[index] != burst_words[0]) begin
      fail($sformatf("lane burst %0d carries %0d words, the first %0d", index + 1, burst_words[index], burst_words[0]));
    end
    if (index > 0 && (burst_length[index] > burst_length[0] + 1.0 || burst_length[index] < burst_length[0] - 1.0)) begin
      fail($sformatf("lane burst %0d lasts %0.1f ns, the first %0.1f ns", index + 1, burst_length[index],
                     burst_length[0]));
    end
  endfunction

  // Find the lane bursts from the edges of lane_clk
  always @(roc_tb.lane_clk) begin
    if (roc_tb.judging) begin
      if ($realtime - last_edge > 20.0) begin
        if (bursts > 0) begin
          burst_words.push_back(words_received - words_before);
          burst_length.push_back(last_edge - burst_start);
          judge_end(bursts - 1);
        end
        bursts++;
        burst_start = $realtime;
        words_before = words_received;
        burst_latency.push_back($realtime - trigger_time);
        judge_start(bursts - 1);
        if (bursts != triggers_sent) begin
          fail($sformatf("lane burst %0d follows TRIG frame %0d", bursts, triggers_sent));
        end
        if (bursts == trigger_times.size() && strikes_done != strike_gates.size()) begin
          fail($sformatf("%0d of %0d strikes applied", strikes_done, strike_gates.size()));
        end
      end
      last_edge = $realtime;
    end
  end

endmodule

bind roc_tb roc_tb_upset_check u_upset ();
