// Core reset while an SPI command crosses to the command encoder
`timescale 1ns / 1ps

// Frame start of the command encoder and the lines and bits that it starts with
`ifndef FRAME_START
`define FRAME_START h.dut.u_command.frame_start
`endif
`ifndef FRAME_LINES
`define FRAME_LINES h.dut.u_command.start_lines
`endif
`ifndef FRAME_BITS
`define FRAME_BITS h.dut.u_command.start_bits
`endif

module control_command_reset_tb;

  core_harness h ();

  localparam logic [15:0] COMMAND_FRAME = 16'b1_101_1010_1011_1100;

  // Check every frame that the bunch side starts against the command issued
  int starts = 0;

  always @(posedge h.bunch_clk) begin
    if (`FRAME_START === 1'b1) begin
      starts++;
      h.check(`FRAME_LINES == 2'b01 && `FRAME_BITS == COMMAND_FRAME[14:0],
              $sformatf("frame started at %0.1f ns with lines %02b, opcode %03b, payload %03h, issued 01, 101, abc", $realtime,
                        `FRAME_LINES, `FRAME_BITS[14:12], `FRAME_BITS[11:0]));
    end
  end

  // Issue the command and assert core_rst_n 0.5 ns before a bunch edge after its last SPI edge
  task automatic cut_command(input int edges);
    $display("control_command_reset: CMD_ISSUE, core reset 0.5 ns before bunch edge %0d after the last SPI edge",
             edges + 1);
    h.write(h.CMD_PAYLOAD, 16'h0ABC);
    h.line0_frames.delete();
    h.line1_frames.delete();
    starts = 0;
    fork
      h.write(h.CMD_ISSUE, 16'h000D);
      begin
        repeat (32) @(posedge h.spi_sclk);
        repeat (edges) @(posedge h.bunch_clk);
        #24.5;
        h.core_rst_n = 1'b0;
        #20;
        h.core_rst_n = 1'b1;
      end
    join
    #3000;
    h.check(h.line1_frames.size() == 0 && (h.line0_frames.size() == 0
            || (h.line0_frames.size() == 1 && h.line0_frames[0] == COMMAND_FRAME)),
            $sformatf("%0d frames on line 0 (first %016b) and %0d on line 1, expected the issued frame or none",
                      h.line0_frames.size(), h.line0_frames.size() > 0 ? h.line0_frames[0] : 16'd0,
                      h.line1_frames.size()));
    h.check(starts <= 1, $sformatf("%0d frames started", starts));
  endtask

  initial begin
    $display("control_command_reset: reset");
    h.start();

    $display("control_command_reset: command without a reset");
    h.write(h.CMD_PAYLOAD, 16'h0ABC);
    h.write(h.CMD_ISSUE, 16'h000D);
    #3000;
    h.check(h.line0_frames.size() == 1 && h.line0_frames[0] == COMMAND_FRAME && h.line1_frames.size() == 0,
            $sformatf("%0d frames on line 0, %0d on line 1, expected one on line 0", h.line0_frames.size(),
                      h.line1_frames.size()));

    for (int edges = 1; edges <= 8; edges++) begin
      cut_command(edges);
    end
    h.finish();
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    h.failed++;
    h.finish();
  end

endmodule
