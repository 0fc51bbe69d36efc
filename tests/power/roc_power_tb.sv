// Activity window around the top-level bench
module roc_power_tb;

  import roc_tb_pkg::*;

  roc_tb bench ();

  string activity_file = "activity.vcd";
  real   start_ns = -1.0;
  real   end_ns = -1.0;

  initial begin
    void'($value$plusargs("activity=%s", activity_file));

    // Find the run's window among the bench's actions once it has loaded them
    #1;
    for (int index = 0; index < ACTION_ITEMS; index++) begin
      if (action_items[index][207:200] == 8'hFF) begin
        break;
      end
      if (action_items[index][207:200] == 8'd7) begin
        if (action_items[index][128]) begin
          end_ns = real'(action_items[index][199:160]);
        end else begin
          start_ns = real'(action_items[index][199:160]);
        end
      end
    end
    if (start_ns < 0.0 || end_ns <= start_ns) begin
      $display("POWER FAIL the run states no activity window");
      $finish;
    end
    $display("power: window %0.0f to %0.0f ns, activity in %s", start_ns, end_ns, activity_file);

    // Record the activity of the chip inside the window, then stop the run
    #(start_ns - $realtime);
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);
    #(end_ns - start_ns);
    $dumpflush;
    $display("power: window recorded, run stopped at %0.0f ns", $realtime);

    // Stop a picosecond later, so that the bench prints the end of its window first
    #0.001;
    $finish;
  end

endmodule
