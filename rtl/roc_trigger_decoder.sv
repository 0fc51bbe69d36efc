// Trigger decoder
module roc_trigger_decoder (
  input  logic        clk_bunch_root,
  input  logic [2:0]  bunch_rst_n,
  input  logic        scan_en,

  input  logic        trig_in,
  input  logic        settings_valid_bunch,
  input  logic [9:0]  latency_bunch,

  output logic [15:0] crossing_bunch,
  output logic [15:0] crossing_gray_bunch,
  output logic [2:0]  bcr_count_bunch,
  output logic [2:0][2:0] bcr_count_copy,

  output logic        trigger_valid,
  output logic [15:0] trigger_crossing,
  output logic [15:0] trigger_event,
  output logic [2:0]  trigger_bcr_count,

  output logic        forward_bcr,
  output logic        forward_ecr,

  output logic        trigger_locked_bunch,
  output logic        trigger_corrected_toggle,
  output logic        trigger_error_toggle
);

  // No five bits taken across two valid frames at a wrong phase equal IDLE, so the hunt can lock only
  // at the true phase.
  localparam logic [4:0] CODE_IDLE = 5'b11110;
  localparam logic [4:0] CODE_TRIG = 5'b01101;
  localparam logic [4:0] CODE_BCR  = 5'b10011;
  localparam logic [4:0] CODE_ECR  = 5'b00000;

  localparam int LOCK_FRAMES   = 4;
  localparam int UNLOCK_FRAMES = 8;

  // Sample the trigger line
  logic [4:0] frame;

  always_ff @(posedge clk_bunch_root or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      frame <= '0;
    end else begin
      frame <= {frame[3:0], trig_in};
    end
  end

  // Measure the distance to each code word
  logic [4:0] idle_difference;
  logic [4:0] trig_difference;
  logic [4:0] bcr_difference;
  logic [4:0] ecr_difference;
  logic       idle_near;
  logic       trig_near;
  logic       bcr_near;
  logic       ecr_near;
  logic       frame_exact;
  logic       frame_near;

  assign idle_difference = frame ^ CODE_IDLE;
  assign trig_difference = frame ^ CODE_TRIG;
  assign bcr_difference = frame ^ CODE_BCR;
  assign ecr_difference = frame ^ CODE_ECR;

  // A difference of at most one bit is a power of two or zero
  assign idle_near = (idle_difference & (idle_difference - 5'd1)) == 5'd0;
  assign trig_near = (trig_difference & (trig_difference - 5'd1)) == 5'd0;
  assign bcr_near = (bcr_difference & (bcr_difference - 5'd1)) == 5'd0;
  assign ecr_near = (ecr_difference & (ecr_difference - 5'd1)) == 5'd0;

  assign frame_exact = idle_difference == 5'd0 || trig_difference == 5'd0 || bcr_difference == 5'd0
                       || ecr_difference == 5'd0;
  assign frame_near = idle_near || trig_near || bcr_near || ecr_near;

  // Count the frame phase
  logic [2:0] phase;
  logic [2:0] phase_next;
  logic       frame_end;
  logic       locked;
  logic [2:0] run_count;
  logic       ecr_last;
  logic       hunt_match;

  assign frame_end = phase == 3'd4;
  assign hunt_match = !locked && frame == CODE_IDLE;

  // While hunting, a frame that is not IDLE moves the phase by one bit, as the
  // phase stays at the frame end and the next window is tested a bit later.
  always_comb begin
    if (!settings_valid_bunch) begin
      phase_next = 3'd0;
    end else if (!frame_end) begin
      phase_next = phase + 3'd1;
    end else if (locked || hunt_match) begin
      phase_next = 3'd0;
    end else begin
      phase_next = 3'd4;
    end
  end

  roc_tmr_reg #(
    .WIDTH (3)
  ) u_phase (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (1'b1),
    .next_value  (phase_next),
    .value       (phase),
    .disagree    ()
  );

  // Treat an ECR that follows an ECR as not exact
  // A line held low reads as an exact ECR at every phase, so a repeated ECR is ignored and counts
  // toward the unlock, which then comes after eight frames with one ECR sent.
  logic ecr_repeat;
  logic frame_valid;

  assign ecr_repeat = ecr_near && ecr_last;
  assign frame_valid = frame_exact && !ecr_repeat;

  // Hunt for the frame and keep the lock
  // Drop the lock after eight frames in a row that are not exact code words, corrected ones included,
  // because at every wrong phase an IDLE frame reads as a corrected TRIG or BCR.
  logic       lock_update;
  logic       locked_next;
  logic [2:0] run_count_next;
  logic       ecr_last_next;

  always_comb begin
    lock_update = 1'b1;
    locked_next = locked;
    run_count_next = run_count;
    ecr_last_next = locked && ecr_near;
    if (!settings_valid_bunch) begin
      locked_next = 1'b0;
      run_count_next = 3'd0;
      ecr_last_next = 1'b0;
    end else if (!frame_end) begin
      lock_update = 1'b0;
    end else if (!locked) begin
      if (!hunt_match) begin
        run_count_next = 3'd0;
      end else if (run_count == 3'(LOCK_FRAMES - 1)) begin
        locked_next = 1'b1;
        run_count_next = 3'd0;
      end else begin
        run_count_next = run_count + 3'd1;
      end
    end else if (frame_valid) begin
      run_count_next = 3'd0;
    end else if (run_count == 3'(UNLOCK_FRAMES - 1)) begin
      locked_next = 1'b0;
      run_count_next = 3'd0;
    end else begin
      run_count_next = run_count + 3'd1;
    end
  end

  roc_tmr_reg #(
    .WIDTH (5)
  ) u_lock (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (lock_update && {locked_next, run_count_next, ecr_last_next} != {locked, run_count, ecr_last}),
    .next_value  ({locked_next, run_count_next, ecr_last_next}),
    .value       ({locked, run_count, ecr_last}),
    .disagree    ()
  );

  // Decode the commands of a locked frame
  // Execute a corrected frame only when the frame before it was exact. At a wrong phase IDLE frames
  // read as corrected TRIG or BCR frames, so a phase slip or a false lock executes at most the first
  // of them before the lock drops, while an isolated bit flip is still corrected.
  logic decode;
  logic frame_executed;
  logic command_trig;
  logic command_bcr;
  logic command_ecr;
  logic command_corrected;
  logic command_error;

  assign decode = locked && frame_end && settings_valid_bunch;
  assign frame_executed = !ecr_repeat && (frame_exact || run_count == 3'd0);
  assign command_trig = decode && trig_near && frame_executed;
  assign command_bcr = decode && bcr_near && frame_executed;
  assign command_ecr = decode && ecr_near && frame_executed;
  assign command_corrected = decode && frame_near && !frame_exact && !ecr_repeat;
  assign command_error = decode && (!frame_near || ecr_repeat);

  // Count crossings and clear on BCR
  logic [15:0] crossing_step;
  logic [15:0] crossing_next;

  assign crossing_step = crossing_bunch + 16'd1;
  assign crossing_next = command_bcr ? 16'd0 : crossing_step;

  // Keep the high byte in copies of its own, which load only when it changes, so that their gates
  // stay closed in 255 of 256 crossings
  roc_tmr_reg #(
    .WIDTH (8)
  ) u_crossing_low (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (1'b1),
    .next_value  (crossing_next[7:0]),
    .value       (crossing_bunch[7:0]),
    .disagree    ()
  );

  roc_tmr_reg #(
    .WIDTH (8)
  ) u_crossing_high (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (crossing_next[15:8] != crossing_bunch[15:8]),
    .next_value  (crossing_next[15:8]),
    .value       (crossing_bunch[15:8]),
    .disagree    ()
  );

  // Count BCRs modulo 8
  // Each BCR starts a new numbering of the crossings. Hits and triggers carry the count of the
  // numbering in which they were stamped, so that no comparison mixes two numberings.
  // The three copies stand alone, because each copy crosses to the core on a synchronizer of its
  // own, as the pointers do. They load at the same edge as the Gray copy below, so the core's two
  // equal samples take the count and the counter together.
  logic [2:0] bcr_count_vote [3];

  for (genvar copy = 0; copy < 3; copy++) begin : g_bcr_count
    roc_tmr_copy #(
      .WIDTH (3)
    ) u_copy (
      .clk         (clk_bunch_root),
      .rst_n       (bunch_rst_n[copy]),
      .test_enable (scan_en),
      .update      (command_bcr),
      .next_value  (bcr_count_bunch + 3'd1),
      .sibling_a   (bcr_count_copy[(copy + 1) % 3]),
      .sibling_b   (bcr_count_copy[(copy + 2) % 3]),
      .copy_q      (bcr_count_copy[copy]),
      .vote        (bcr_count_vote[copy]),
      .disagree    ()
    );
  end

  assign bcr_count_bunch = bcr_count_vote[0];

  // Launch the Gray copy for the core domain
  always_ff @(posedge clk_bunch_root or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      crossing_gray_bunch <= '0;
    end else begin
      crossing_gray_bunch <= crossing_next ^ (crossing_next >> 1);
    end
  end

  // Keep the previous count's number of the crossing after a BCR
  // A TRIG decoded less than L crossings after a BCR asks for a crossing before it, so its stamp
  // takes the previous count and counts on from the crossing that the BCR cleared. The window
  // closes once the counter reaches L, long before the counter could wrap.
  logic        previous_window;
  logic [15:0] previous_base;
  logic [16:0] stamp_difference;
  logic        stamp_previous;
  logic        previous_update;

  assign stamp_difference = {1'b0, crossing_bunch} - {7'd0, latency_bunch};
  assign stamp_previous = previous_window && stamp_difference[16];
  assign previous_update = command_bcr || (previous_window && !stamp_difference[16]);

  roc_tmr_reg #(
    .WIDTH (17)
  ) u_previous (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (previous_update),
    .next_value  (command_bcr ? {1'b1, crossing_step} : {1'b0, previous_base}),
    .value       ({previous_window, previous_base}),
    .disagree    ()
  );

  // Count events and clear on ECR
  logic [15:0] event_number;

  roc_tmr_reg #(
    .WIDTH (16)
  ) u_event (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (command_trig || command_ecr),
    .next_value  (command_ecr ? 16'd0 : event_number + 16'd1),
    .value       (event_number),
    .disagree    ()
  );

  // Register the command pulses
  // They are triplicated, since one upset pulse would queue a trigger that never came or forward a
  // BCR or ECR to the front ends.
  roc_tmr_reg #(
    .WIDTH (3)
  ) u_pulses (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (command_trig || command_bcr || command_ecr || trigger_valid || forward_bcr || forward_ecr),
    .next_value  ({command_trig, command_bcr, command_ecr}),
    .value       ({trigger_valid, forward_bcr, forward_ecr}),
    .disagree    ()
  );

  // Gate the stamp and the reports
  logic stamp_enable;
  logic report_enable;
  logic clk_stamp;
  logic clk_report;

  assign stamp_enable = command_trig;
  assign report_enable = command_corrected || command_error || locked != trigger_locked_bunch;

  roc_clock_gate u_stamp_gate (
    .clk         (clk_bunch_root),
    .enable      (stamp_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_stamp)
  );

  roc_clock_gate u_report_gate (
    .clk         (clk_bunch_root),
    .enable      (report_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_report)
  );

  // Stamp the trigger
  always_ff @(posedge clk_stamp or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      trigger_crossing  <= '0;
      trigger_event     <= '0;
      trigger_bcr_count <= '0;
    end else begin
      trigger_crossing  <= stamp_previous ? previous_base + stamp_difference[15:0] : stamp_difference[15:0];
      trigger_event     <= event_number;
      trigger_bcr_count <= stamp_previous ? bcr_count_bunch - 3'd1 : bcr_count_bunch;
    end
  end

  // Report corrections, errors and the lock
  always_ff @(posedge clk_report or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      trigger_corrected_toggle <= 1'b0;
      trigger_error_toggle     <= 1'b0;
      trigger_locked_bunch     <= 1'b0;
    end else begin
      trigger_corrected_toggle <= trigger_corrected_toggle ^ command_corrected;
      trigger_error_toggle     <= trigger_error_toggle ^ command_error;
      trigger_locked_bunch     <= locked;
    end
  end

endmodule
