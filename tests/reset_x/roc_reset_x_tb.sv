// Known outputs after reset
`timescale 1ns / 1ps

module roc_reset_x_tb;

  localparam real CORE_HALF_NS = 4.16665;
  localparam real BUNCH_HALF_NS = 12.5;
  localparam real RESET_START_NS = 10.0;
  localparam real RESET_END_NS = 510.0;
  localparam real IDLE_NS = 5000.0;
  localparam logic [19:0] COMMA_PAIR = 20'b0011111010_1100000101;
  localparam logic [4:0] IDLE_FRAME = 5'b11110;

  logic [23:0] link_data = '0;
  logic        bunch_clk = 1'b0;
  logic        trig_in = 1'b0;
  logic        core_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bunch_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        bist_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [1:0]  cmd_out;
  wire  [3:0]  lane_data;
  wire         lane_clk;
  wire         spi_miso;
  wire  [3:0]  scan_out;

  logic        judging = 1'b0;
  int          unknown_samples = 0;
  int          samples = 0;
  int          bit_index = 0;
  int          frame_index = 0;

  roc_chip dut (
    .link_data   (link_data),
    .bunch_clk   (bunch_clk),
    .trig_in     (trig_in),
    .core_clk    (core_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .core_rst_n  (core_rst_n),
    .bunch_rst_n (bunch_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .scan_in     (scan_in),
    .cmd_out     (cmd_out),
    .lane_data   (lane_data),
    .lane_clk    (lane_clk),
    .spi_miso    (spi_miso),
    .scan_out    (scan_out)
  );

  // Run both clocks from the start, as the board does
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(BUNCH_HALF_NS) bunch_clk = ~bunch_clk;

  // Send K28.5 on every link and IDLE frames on the trigger line
  always @(negedge bunch_clk) begin
    link_data <= {12{COMMA_PAIR[19 - bit_index -: 2]}};
    bit_index <= (bit_index + 2) % 20;
    trig_in <= IDLE_FRAME[4 - frame_index];
    frame_index <= (frame_index + 1) % 5;
  end

  // Sample the control outputs in the middle of both clocks' cycles
  task automatic sample(string clock_name);
    logic [14:0] outputs;
    outputs = {lane_clk, lane_data, cmd_out, spi_miso, scan_out};
    samples++;
    if ($isunknown(outputs)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("reset_x: %0.3f ns (%s) lane_clk=%b lane_data=%b cmd_out=%b spi_miso=%b scan_out=%b", $realtime,
                 clock_name, lane_clk, lane_data, cmd_out, spi_miso, scan_out);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (judging) begin
      sample("core");
    end
  end

  always @(posedge bunch_clk) begin
    if (judging) begin
      sample("bunch");
    end
  end

  initial begin
    // Apply and release both resets together
    #(RESET_START_NS);
    core_rst_n = 1'b0;
    bunch_rst_n = 1'b0;
    $display("reset_x: resets asserted at %0.0f ns", $realtime);
    #(RESET_END_NS - RESET_START_NS);
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    $display("reset_x: resets released at %0.0f ns", $realtime);

    // Watch the outputs while the chip idles
    judging = 1'b1;
    for (int step = 1; step <= 5; step++) begin
      #(IDLE_NS / 5.0);
      $display("reset_x: %0.0f ns, %0d samples, %0d with an unknown output", $realtime, samples, unknown_samples);
    end
    if (samples == 0) begin
      $display("RESET_X FAIL no samples taken");
    end else if (unknown_samples == 0) begin
      $display("RESET_X PASS %0d samples over %0.0f ns, every control output known", samples, IDLE_NS);
    end else begin
      $display("RESET_X FAIL %0d of %0d samples with an unknown control output", unknown_samples, samples);
    end
    $finish;
  end

endmodule
