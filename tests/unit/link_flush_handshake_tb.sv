// Crossing flush handshake test
module link_flush_handshake_tb;

  logic clk_a;
  logic clk_b;
  logic rst_a_n;
  logic rst_b_n;
  logic flush_a;
  logic open_a;
  logic flush_b;
  logic open_b;
  logic seen_a;
  logic seen_b;
  int   failures;

  roc_flush_handshake dut (
    .clk_a       (clk_a),
    .rst_a_n     (rst_a_n),
    .clk_b       (clk_b),
    .rst_b_n     (rst_b_n),
    .test_enable (1'b0),
    .flush_a     (flush_a),
    .open_a      (open_a),
    .flush_b     (flush_b),
    .open_b      (open_b)
  );

  // Side A on the bunch clock, side B on the core clock
  initial begin
    clk_a = 1'b0;
    forever #12.5 clk_a = !clk_a;
  end

  initial begin
    clk_b = 1'b0;
    forever #4.1667 clk_b = !clk_b;
  end

  // Note whether each side has flushed since the last pulse
  always @(posedge clk_a) begin
    if (flush_a) seen_a <= 1'b1;
  end

  always @(posedge clk_b) begin
    if (flush_b) seen_b <= 1'b1;
  end

  // Pulse one reset, then check that both sides flush and reopen within eight bunch periods
  task automatic pulse(input string name, input bit side_a, input realtime width);
    seen_a = 1'b0;
    seen_b = 1'b0;
    #3.3;
    if (side_a) rst_a_n = 1'b0;
    else        rst_b_n = 1'b0;
    #width;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    #200;
    $display("link_flush_handshake: %s, flushed %b %b, open %b %b", name, seen_a, seen_b, open_a, open_b);
    if (!seen_a || !seen_b || !open_a || !open_b) begin
      failures++;
    end
    if (flush_a != !open_a || flush_b != !open_b) begin
      failures++;
    end
  endtask

  initial begin
    failures = 0;
    seen_a   = 1'b0;
    seen_b   = 1'b0;
    rst_a_n  = 1'b0;
    rst_b_n  = 1'b0;
    #60;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    #200;
    $display("link_flush_handshake: after power-up, open %b %b", open_a, open_b);
    if (!open_a || !open_b) begin
      failures++;
    end

    pulse("bunch reset of 2 ns", 1'b1, 2.0);
    pulse("core reset of 2 ns", 1'b0, 2.0);
    pulse("bunch reset of 100 ns", 1'b1, 100.0);
    pulse("core reset of 100 ns", 1'b0, 100.0);

    // Both resets, released far apart
    rst_a_n = 1'b0;
    rst_b_n = 1'b0;
    #40 rst_b_n = 1'b1;
    #300;
    if (open_a || open_b) begin
      $display("link_flush_handshake: a side opened while the other was in reset");
      failures++;
    end
    rst_a_n = 1'b1;
    #200;
    $display("link_flush_handshake: after both resets, open %b %b", open_a, open_b);
    if (!open_a || !open_b) begin
      failures++;
    end

    if (failures == 0) $display("PASS link_flush_handshake");
    else $display("FAIL link_flush_handshake, %0d failures", failures);
    $finish;
  end

endmodule
