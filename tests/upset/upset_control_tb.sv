// Upsets of the flops that start a command or an access
`timescale 1ns / 1ps

// Flops to strike, one copy of each where it is triplicated
`ifndef REQUEST_FLOP
`define REQUEST_FLOP h.dut.u_command.request
`endif
`ifndef COMMAND_ISSUE_FLOP
`define COMMAND_ISSUE_FLOP h.dut.u_registers.command_issue
`endif
`ifndef SPI_REQUEST_FLOP
`define SPI_REQUEST_FLOP h.dut.u_spi.spi_request
`endif
`ifndef ACCESS_WAITING_FLOP
`define ACCESS_WAITING_FLOP h.dut.u_registers.access_waiting
`endif

`define NAME(flop) `"flop`"

// Hold one flop at 1 for one core cycle, from falling edge to falling edge
`define STRIKE(flop) \
  @(negedge h.core_clk); \
  force flop = 1'b1; \
  @(negedge h.core_clk); \
  release flop;

module upset_control_tb;

  core_harness h ();

  localparam logic [15:0] COMMAND_FRAME = 16'b1_101_1010_1011_1100;
  localparam logic [31:0] RESERVED_HIT  = {8'h40, 20'hFFFFF, 4'h0};

  logic [15:0] data;

  // Check the frames sent since the last check
  task automatic check_frames(input string when, input int expected);
    h.check(h.line0_frames.size() == expected && h.line1_frames.size() == 0,
            $sformatf("%s: %0d frames on line 0 and %0d on line 1, expected %0d on line 0", when,
                      h.line0_frames.size(), h.line1_frames.size(), expected));
    for (int index = 0; index < h.line0_frames.size(); index++) begin
      h.check(h.line0_frames[index] == COMMAND_FRAME, $sformatf("%s: frame %016b, expected %016b", when,
                                                                 h.line0_frames[index], COMMAND_FRAME));
    end
    h.line0_frames.delete();
    h.line1_frames.delete();
  endtask

  // Set link 0's error flag with a reserved hit address
  task automatic set_link_error();
    h.send_hit(0, RESERVED_HIT);
    #2000;
  endtask

  initial begin
    $display("upset_control: reset");
    h.start();
    h.read(h.LINK_ALIGNED, data);
    h.check(data == 16'h0FFF, $sformatf("LINK_ALIGNED reads %04h, expected 0fff", data));

    $display("upset_control: one SPI command, opcode 5, payload 0xABC, line 0");
    h.write(h.CMD_PAYLOAD, 16'h0ABC);
    h.write(h.CMD_ISSUE, 16'h000D);
    #3000;
    check_frames("command sent", 1);
    h.read(h.CMD_ISSUE, data);
    h.check(data == 16'h000D, $sformatf("CMD_ISSUE reads %04h after the frame, expected 000d", data));

    $display("upset_control: strike %s", `NAME(`REQUEST_FLOP));
    `STRIKE(`REQUEST_FLOP)
    #3000;
    check_frames("request struck", 0);

    $display("upset_control: strike %s", `NAME(`COMMAND_ISSUE_FLOP));
    `STRIKE(`COMMAND_ISSUE_FLOP)
    #3000;
    check_frames("command issue struck", 0);

    $display("upset_control: LINK_ERROR clear, flag set again, strike %s", `NAME(`SPI_REQUEST_FLOP));
    set_link_error();
    h.read(h.LINK_ERROR, data);
    h.check(data == 16'h0001, $sformatf("LINK_ERROR reads %04h after a reserved address, expected 0001", data));
    h.write(h.LINK_ERROR, 16'h0001);
    set_link_error();
    `STRIKE(`SPI_REQUEST_FLOP)
    #1000;
    h.read(h.LINK_ERROR, data);
    h.check(data == 16'h0001, $sformatf("spi_request struck: LINK_ERROR reads %04h, expected 0001 (clear executed again)",
                                        data));

    $display("upset_control: LINK_ERROR clear, flag set again, strike %s", `NAME(`ACCESS_WAITING_FLOP));
    h.write(h.LINK_ERROR, 16'h0001);
    set_link_error();
    `STRIKE(`ACCESS_WAITING_FLOP)
    #1000;
    h.read(h.LINK_ERROR, data);
    h.check(data == 16'h0001, $sformatf("access_waiting struck: LINK_ERROR reads %04h, expected 0001 (clear executed again)",
                                        data));

    h.finish();
  end

  initial begin
    #200us;
    $display("FAIL watchdog");
    h.failed++;
    h.finish();
  end

endmodule
