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
  // The request and the acknowledge are triplicated, and each copy crosses on a synchronizer of its
  // own, so that no single upset sends a command again or drops one.
  logic       request;
  logic [2:0] request_copy;
  logic [2:0] request_vote;
  logic       request_update;
  logic [2:0] acknowledge_copy;
  logic       acknowledge_core;

  roc_sync_vote #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n),
    .async_a  (acknowledge_copy[0]),
    .async_b  (acknowledge_copy[1]),
    .async_c  (acknowledge_copy[2]),
    .sync_out (acknowledge_core)
  );

  assign request_update = command_issue || (request && acknowledge_core);

  // The encoder's core side has one reset, so the three copies share it. A strike on that reset
  // drops the request, which the command's staging then discards.
  for (genvar copy = 0; copy < 3; copy++) begin : g_request
    roc_tmr_copy #(
      .WIDTH (1)
    ) u_copy (
      .clk         (clk_core_root),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .update      (request_update),
      .next_value  (command_issue),
      .sibling_a   (request_copy[(copy + 1) % 3]),
      .sibling_b   (request_copy[(copy + 2) % 3]),
      .copy_q      (request_copy[copy]),
      .vote        (request_vote[copy]),
      .disagree    ()
    );
  end

  assign request = request_vote[0];

  assign command_busy = request || acknowledge_core;

  // Stage the SPI command when a new request is seen
  // The command is confirmed and sent only after the request has been seen up for three more bunch
  // cycles. A core reset clears the command fields and drops the request together, so a command
  // staged around such a reset, possibly with mixed fields, is dropped and never sent.
  logic        request_bunch;
  logic        acknowledge;
  logic        spi_waiting;
  logic        spi_sending;
  logic        request_new;
  logic        capture;
  logic        confirm;
  logic [1:0]  stage_count;
  logic [2:0]  spi_opcode;
  logic [1:0]  spi_lines;
  logic [11:0] spi_payload;

  roc_sync_vote #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk_bunch_root),
    .rst_n    (bunch_rst_n[0]),
    .async_a  (request_copy[0]),
    .async_b  (request_copy[1]),
    .async_c  (request_copy[2]),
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

  // Hold the staged fields triplicated, since an upset opcode bit would send another command
  roc_tmr_reg #(
    .WIDTH (17)
  ) u_staged (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (capture),
    .next_value  ({command_opcode, command_lines, command_payload}),
    .value       ({spi_opcode, spi_lines, spi_payload}),
    .disagree    ()
  );

  // Collect forwarded commands with their age
  logic        bcr_waiting;
  logic        ecr_waiting;
  logic        bcr_first;
  logic        bcr_first_next;
  logic        forward_update;
  logic [11:0] bcr_age;
  logic [11:0] ecr_age;
  logic        start_bcr;
  logic        start_ecr;
  logic        start_spi;

  assign forward_update = forward_bcr || forward_ecr || bcr_waiting || ecr_waiting;

  always_comb begin
    bcr_first_next = bcr_first;
    if (forward_bcr && !ecr_waiting) begin
      bcr_first_next = 1'b1;
    end else if (forward_ecr && !bcr_waiting) begin
      bcr_first_next = 1'b0;
    end else if (forward_bcr) begin
      bcr_first_next = 1'b0;
    end else if (forward_ecr) begin
      bcr_first_next = 1'b1;
    end
  end

  // Age each waiting command
  // The ages are triplicated with the waiting flags, since an upset age goes out as the payload of a
  // forwarded BCR or ECR, and the front ends set their counters from it.
  logic [11:0] bcr_age_next;
  logic [11:0] ecr_age_next;

  assign bcr_age_next = forward_bcr ? AGE_FIRST : (bcr_age == AGE_LIMIT ? AGE_LIMIT : bcr_age + 12'd1);
  assign ecr_age_next = forward_ecr ? AGE_FIRST : (ecr_age == AGE_LIMIT ? AGE_LIMIT : ecr_age + 12'd1);

  roc_tmr_reg #(
    .WIDTH (27)
  ) u_forward_state (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (forward_update),
    .next_value  ({forward_bcr || (bcr_waiting && !start_bcr), forward_ecr || (ecr_waiting && !start_ecr),
                   bcr_first_next, bcr_age_next, ecr_age_next}),
    .value       ({bcr_waiting, ecr_waiting, bcr_first, bcr_age, ecr_age}),
    .disagree    ()
  );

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
  logic       spi_update;
  logic       acknowledge_next;
  logic [2:0] acknowledge_vote;

  assign spi_update = confirm || start_spi || (spi_sending && line_free) || (acknowledge && !request_bunch
                      && !spi_waiting && !spi_sending);
  assign acknowledge_next = confirm || (acknowledge && (request_bunch || spi_waiting || spi_sending));

  roc_tmr_reg #(
    .WIDTH (2)
  ) u_spi_state (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (spi_update),
    .next_value  ({confirm || (spi_waiting && !start_spi), start_spi || (spi_sending && !line_free)}),
    .value       ({spi_waiting, spi_sending}),
    .disagree    ()
  );

  // Triplicate the acknowledge without a register around it, so that each copy drives its own
  // synchronizer in the core
  for (genvar copy = 0; copy < 3; copy++) begin : g_acknowledge
    roc_tmr_copy #(
      .WIDTH (1)
    ) u_copy (
      .clk         (clk_bunch_root),
      .rst_n       (bunch_rst_n[copy]),
      .test_enable (scan_en),
      .update      (spi_update),
      .next_value  (acknowledge_next),
      .sibling_a   (acknowledge_copy[(copy + 1) % 3]),
      .sibling_b   (acknowledge_copy[(copy + 2) % 3]),
      .copy_q      (acknowledge_copy[copy]),
      .vote        (acknowledge_vote[copy]),
      .disagree    ()
    );
  end

  assign acknowledge = acknowledge_vote[0];

  // Shift the frame out on the chosen lines
  // The frame register is triplicated up to the pads, since one upset bit in it would start a frame
  // or change a command on the line.
  logic        frame_start;
  logic [14:0] frame_bits;
  logic [1:0]  frame_lines;
  logic [14:0] start_bits;
  logic [1:0]  start_lines;
  logic [14:0] frame_bits_next;
  logic [1:0]  frame_lines_next;
  logic [1:0]  cmd_out_next;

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

  always_comb begin
    if (frame_start) begin
      frame_bits_next = start_bits;
      frame_lines_next = start_lines;
      cmd_out_next = start_lines;
    end else begin
      frame_bits_next = {frame_bits[13:0], 1'b0};
      frame_lines_next = frame_lines;
      cmd_out_next = frame_lines & {2{frame_bits[14]}};
    end
  end

  roc_tmr_reg #(
    .WIDTH (19)
  ) u_frame (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (frame_start || !line_free || (|cmd_out)),
    .next_value  ({frame_bits_next, frame_lines_next, cmd_out_next}),
    .value       ({frame_bits, frame_lines, cmd_out}),
    .disagree    ()
  );

endmodule
