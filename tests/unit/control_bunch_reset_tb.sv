// Bunch resets in traffic, link FIFOs and pending-event queue
`timescale 1ns / 1ps

module control_bunch_reset_tb;

  core_harness h ();

  // Send hits on idle links, stamped zero to four crossings before the one in which they start
  // Characters start every five crossings on every link, as do trigger frames, so a fixed stamp
  // would never meet a trigger crossing.
  bit          sending = 1'b0;
  int          hit_number = 0;
  int          hits_sent = 0;
  int          sent_on [logic [31:0]];

  always @(negedge h.bunch_clk) begin
    if (sending) begin
      for (int link = 0; link < 12; link++) begin
        if (h.link_idle(link) && $urandom_range(1) == 0) begin
          automatic logic [7:0] stamp = h.dut.crossing_bunch[7:0] - 8'($urandom_range(4));
          automatic logic [31:0] word = {stamp, 20'(hit_number), 4'(link)};
          hit_number++;
          hits_sent++;
          sent_on[word] = link;
          h.send_hit(link, word);
        end
      end
    end
  end

  // Ask for a TRIG about every 20 crossings
  always @(negedge h.bunch_clk) begin
    if (sending && $urandom_range(19) == 0) begin
      h.trigger_requests++;
    end
  end

  // Record every trigger that the decoder pushes into the queue
  int pushed [logic [31:0]];
  int triggers_pushed = 0;

  always @(posedge h.bunch_clk) begin
    if (h.dut.trigger_valid === 1'b1) begin
      pushed[{h.dut.trigger_event, h.dut.trigger_crossing}] = 1;
      triggers_pushed++;
    end
  end

  // Judge the records on the lanes
  task automatic check_records();
    int          records = 0;
    int          hits = 0;
    int          foreign_headers = 0;
    int          foreign_hits = 0;
    int          repeated_hits = 0;
    int          misplaced_hits = 0;
    bit          in_record = 1'b0;
    logic [15:0] crossing;
    int          taken [logic [31:0]];
    foreach (h.u_lanes.words[index]) begin
      automatic logic [63:0] word = h.u_lanes.words[index];
      case (word[63:60])
        4'hA: begin
          records++;
          in_record = 1'b1;
          crossing = word[43:28];
          if (!pushed.exists(word[59:28])) begin
            foreign_headers++;
            $display("header %016h: event %04h at crossing %04h was never pushed", word, word[59:44], crossing);
          end
        end
        4'h5: begin
          hits++;
          if (!sent_on.exists(word[31:0]) || sent_on[word[31:0]] != int'(word[59:56])) begin
            foreign_hits++;
            $display("hit %016h was never sent on link %0d", word, word[59:56]);
          end else if (taken.exists(word[31:0])) begin
            repeated_hits++;
            $display("hit %016h is in two records", word);
          end else if (in_record && word[31:24] != crossing[7:0]) begin
            misplaced_hits++;
            $display("hit %016h is in the record of crossing %04h", word, crossing);
          end
          taken[word[31:0]] = 1;
        end
        4'hE: begin
          in_record = 1'b0;
        end
        default: begin
          $display("word %016h has no record type", word);
          foreign_hits++;
        end
      endcase
    end
    $display("control_bunch_reset: %0d hits and %0d triggers sent, %0d records with %0d hits received", hits_sent,
             triggers_pushed, records, hits);
    h.check(records > 200 && hits > 50, "records with hits received");
    h.check(foreign_headers == 0, $sformatf("%0d headers of triggers never pushed", foreign_headers));
    h.check(foreign_hits == 0, $sformatf("%0d hit words never sent", foreign_hits));
    h.check(repeated_hits == 0, $sformatf("%0d hits in two records", repeated_hits));
    h.check(misplaced_hits == 0, $sformatf("%0d hits in the record of another crossing", misplaced_hits));
  endtask

  initial begin
    $display("control_bunch_reset: reset");
    h.start();

    // Keep L short of the time between resets, so that most events come after the last flush
    h.write(h.BOUND, 16'd20);
    h.write(h.LATENCY, 16'd50);
    sending = 1'b1;
    #20000;

    // Reset the bunch domain at phases spread over the core cycles after a TRIG
    for (int run = 0; run < 24; run++) begin
      automatic int frames = h.trigger_frames;
      wait (h.trigger_frames != frames);
      @(posedge h.bunch_clk);
      #(120.0 + 4.9 * run);
      $display("control_bunch_reset: run %0d, bunch reset %0.1f ns after a TRIG frame", run, 120.0 + 4.9 * run);
      h.bunch_rst_n = 1'b0;
      #30;
      h.bunch_rst_n = 1'b1;
      #6000;
    end

    $display("control_bunch_reset: draining");
    sending = 1'b0;
    #40000;
    check_records();
    h.finish();
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    h.failed++;
    h.finish();
  end

endmodule
