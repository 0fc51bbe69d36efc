// Command encoder
module roc_command_encoder (
  input  logic        clk_core_root,
  input  logic        core_rst_n,
  input  logic        clk_bunch_root,
  input  logic [2:0]  bunch_rst_n,
  input  logic        scan_en,

  input  logic        command_issue,
  input  logic [2:0]  command_opcode,
  input  logic [1:0]  command_lines,
  input  logic [11:0] command_payload,
  output logic        command_busy,

  input  logic        forward_bcr,
  input  logic        forward_ecr,

  output logic [1:0]  cmd_out
);

  localparam logic [2:0]  OPCODE_BCR   = 3'd1;
  localparam logic [2:0]  OPCODE_ECR   = 3'd2;
  localparam logic [4:0]  FRAME_CYCLES = 5'd17;
  localparam logic [11:0] AGE_LIMIT    = 12'd4095;

  // A forwarded command is first seen one crossing after its decode, and its
  // start bit leaves one crossing after the start decision, so its age starts
  // at three in the first cycle that it waits.
  localparam logic [11:0] AGE_FIRST = 12'd3;

  // Hold the request level in the core domain until the bunch side answers
  logic request;
  logic acknowledge;
  logic acknowledge_core;
  logic clk_request;

  roc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_core)
  );

  roc_clock_gate u_request_gate (
    .clk         (clk_core_root),
    .enable      (command_issue || (request && acknowledge_core)),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= command_issue;
    end
  end

  assign command_busy = request || acknowledge_core;

  // Stage the SPI command when a new request is seen
  // The command is confirmed and sent only after the request has been seen up for three more bunch
  // cycles. A core reset clears the command fields and drops the request together, so a command
  // staged around such a reset, possibly with mixed fields, is dropped and never sent.
  logic        request_bunch;
  logic        spi_waiting;
  logic        spi_sending;
  logic        request_new;
  logic        capture;
  logic        confirm;
  logic [1:0]  stage_count;
  logic [2:0]  spi_opcode;
  logic [1:0]  spi_lines;
  logic [11:0] spi_payload;
  logic        clk_capture;

  roc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_bunch_root),
    .rst_n    (bunch_rst_n[0]),
    .async_in (request),
    .sync_out (request_bunch)
  );

  assign request_new = request_bunch && !acknowledge;
  assign capture = request_new && stage_count == 2'd0;
  assign confirm = request_new && stage_count == 2'd3;

  roc_tmr_reg #(
    .WIDTH (2)
  ) u_stage_count (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (request_new || stage_count != 2'd0),
    .next_value  (request_new && !confirm ? stage_count + 2'd1 : 2'd0),
    .value       (stage_count),
    .disagree    ()
  );

  roc_clock_gate u_capture_gate (
    .clk         (clk_bunch_root),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      spi_opcode  <= '0;
      spi_lines   <= '0;
      spi_payload <= '0;
    end else begin
      spi_opcode  <= command_opcode;
      spi_lines   <= command_lines;
      spi_payload <= command_payload;
    end
  end

  // Collect forwarded commands with their age
  logic        bcr_waiting;
  logic        ecr_waiting;
  logic        bcr_first;
  logic [11:0] bcr_age;
  logic [11:0] ecr_age;
  logic        start_bcr;
  logic        start_ecr;
  logic        start_spi;
  logic        clk_forward;

  roc_clock_gate u_forward_gate (
    .clk         (clk_bunch_root),
    .enable      (forward_bcr || forward_ecr || bcr_waiting || ecr_waiting),
    .test_enable (scan_en),
    .gated_clk   (clk_forward)
  );

  always_ff @(posedge clk_forward or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      bcr_waiting <= 1'b0;
      ecr_waiting <= 1'b0;
      bcr_first   <= 1'b0;
      bcr_age     <= '0;
      ecr_age     <= '0;
    end else begin
      if (forward_bcr) begin
        bcr_waiting <= 1'b1;
        bcr_age     <= AGE_FIRST;
      end else begin
        bcr_waiting <= bcr_waiting && !start_bcr;
        bcr_age     <= bcr_age == AGE_LIMIT ? AGE_LIMIT : bcr_age + 12'd1;
      end
      if (forward_ecr) begin
        ecr_waiting <= 1'b1;
        ecr_age     <= AGE_FIRST;
      end else begin
        ecr_waiting <= ecr_waiting && !start_ecr;
        ecr_age     <= ecr_age == AGE_LIMIT ? AGE_LIMIT : ecr_age + 12'd1;
      end
      if (forward_bcr && !ecr_waiting) begin
        bcr_first <= 1'b1;
      end else if (forward_ecr && !bcr_waiting) begin
        bcr_first <= 1'b0;
      end else if (forward_bcr) begin
        bcr_first <= 1'b0;
      end else if (forward_ecr) begin
        bcr_first <= 1'b1;
      end
    end
  end

  // Start the next frame when the lines are free
  logic [4:0] frame_count;
  logic       line_free;

  assign line_free = frame_count == 5'd0;
  assign start_bcr = line_free && bcr_waiting && (bcr_first || !ecr_waiting);
  assign start_ecr = line_free && ecr_waiting && !start_bcr;
  assign start_spi = line_free && spi_waiting && !bcr_waiting && !ecr_waiting;

  roc_tmr_reg #(
    .WIDTH (5)
  ) u_frame_count (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (!line_free || start_bcr || start_ecr || start_spi),
    .next_value  (line_free ? FRAME_CYCLES : frame_count - 5'd1),
    .value       (frame_count),
    .disagree    ()
  );

  // Track the SPI command until its frame has gone out
  logic spi_update;

  assign spi_update = confirm || start_spi || (spi_sending && line_free) || (acknowledge && !request_bunch
                      && !spi_waiting && !spi_sending);

  roc_tmr_reg #(
    .WIDTH (3)
  ) u_spi_state (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (spi_update),
    .next_value  ({confirm || (acknowledge && (request_bunch || spi_waiting || spi_sending)),
                   confirm || (spi_waiting && !start_spi),
                   start_spi || (spi_sending && !line_free)}),
    .value       ({acknowledge, spi_waiting, spi_sending}),
    .disagree    ()
  );

  // Shift the frame out on the chosen lines
  logic        frame_start;
  logic [14:0] frame_bits;
  logic [1:0]  frame_lines;
  logic [14:0] start_bits;
  logic [1:0]  start_lines;
  logic        clk_frame;

  assign frame_start = start_bcr || start_ecr || start_spi;

  always_comb begin
    if (start_bcr) begin
      start_bits = {OPCODE_BCR, bcr_age};
      start_lines = 2'b11;
    end else if (start_ecr) begin
      start_bits = {OPCODE_ECR, ecr_age};
      start_lines = 2'b11;
    end else begin
      start_bits = {spi_opcode, spi_payload};
      start_lines = spi_lines;
    end
  end

  roc_clock_gate u_frame_gate (
    .clk         (clk_bunch_root),
    .enable      (frame_start || !line_free || (|cmd_out)),
    .test_enable (scan_en),
    .gated_clk   (clk_frame)
  );

  always_ff @(posedge clk_frame or negedge bunch_rst_n[0]) begin
    if (!bunch_rst_n[0]) begin
      frame_bits  <= '0;
      frame_lines <= '0;
      cmd_out     <= '0;
    end else if (frame_start) begin
      frame_bits  <= start_bits;
      frame_lines <= start_lines;
      cmd_out     <= start_lines;
    end else begin
      frame_bits  <= {frame_bits[13:0], 1'b0};
      cmd_out     <= frame_lines & {2{frame_bits[14]}};
    end
  end

endmodule
