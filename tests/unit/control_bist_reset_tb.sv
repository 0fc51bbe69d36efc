// Core reset during a memory BIST run
`timescale 1ns / 1ps

module control_bist_reset_tb;

  core_harness h ();

  logic [15:0] data;
  int          polls;

  // Start a BIST run, cut it with a core reset, and check that the registers read as after a reset
  task automatic cut_run(input int crossings, input real width);
    $display("control_bist_reset: BIST started, core reset of %0.1f ns after %0d crossings", width, crossings);
    h.write(h.CONTROL, 16'h000B);
    repeat (crossings) @(posedge h.bunch_clk);
    #3.3;
    h.core_rst_n = 1'b0;
    #(width);
    h.core_rst_n = 1'b1;
    #1000;
    h.read(h.STATUS, data);
    h.check(data[9:6] == 4'b1000, $sformatf("STATUS[9:6] after the reset reads %04b, expected 1000", data[9:6]));
    h.read(h.BIST_FAIL, data);
    h.check(data == 16'h0000, $sformatf("BIST_FAIL after the reset reads %04h", data));
  endtask

  // Run BIST to the end and check that every SRAM passes
  task automatic full_run();
    $display("control_bist_reset: full BIST run");
    h.write(h.CONTROL, 16'h000B);
    polls = 0;
    do begin
      #10000;
      h.read(h.STATUS, data);
      polls++;
    end while (!data[6] && polls < 10);
    h.check(data[8:6] == 3'b001, $sformatf("STATUS[8:6] after the run reads %03b, expected 001", data[8:6]));
    h.read(h.BIST_FAIL, data);
    h.check(data == 16'h0000, $sformatf("BIST_FAIL after the run reads %04h", data));
  endtask

  initial begin
    $display("control_bist_reset: reset");
    h.start();
    h.check_event("before BIST", 200);

    h.bist_mode = 1'b1;
    #1000;
    cut_run(150, 0.1);
    cut_run(1200, 500.0);
    cut_run(640, 6.0);
    full_run();

    $display("control_bist_reset: traffic after bist_mode falls");
    h.bist_mode = 1'b0;
    #2000;
    h.check_event("after BIST", 200);
    h.finish();
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    h.failed++;
    h.finish();
  end

endmodule
