// Core integration test over SPI
`timescale 1ns / 1ps

module control_core_tb;

  logic [23:0] link_data = '0;
  logic        bunch_clk = 1'b0;
  logic        trig_in = 1'b0;
  logic        core_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        bunch_rst_n = 1'b1;
  logic        bist_mode = 1'b0;
  logic [1:0]  cmd_out;
  logic [3:0]  lane_data;
  logic        lane_clk;
  logic        spi_miso;
  logic [3:0]  scan_out;

  always #4.1665 core_clk = ~core_clk;
  always #12.5 bunch_clk = ~bunch_clk;

  roc_core dut (
    .link_data   (link_data),
    .bunch_clk   (bunch_clk),
    .trig_in     (trig_in),
    .core_clk    (core_clk),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .core_rst_n  (core_rst_n),
    .bunch_rst_n (bunch_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .bist_mode   (bist_mode),
    .scan_in     (4'd0),
    .cmd_out     (cmd_out),
    .lane_data   (lane_data),
    .lane_clk    (lane_clk),
    .spi_miso    (spi_miso),
    .scan_out    (scan_out)
  );

  // Count results
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic [31:0] seen, input logic [31:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: 0x%08h, expected 0x%08h", name, seen, expected);
    end
  endtask

  // Send one frame at the minimum SPI timing
  logic [31:0] response;

  task automatic frame(input logic [31:0] request);
    spi_cs_n = 1'b0;
    spi_mosi = request[31];
    #50;
    for (int i = 0; i < 32; i++) begin
      spi_sclk = 1'b1;
      response[31 - i] = spi_miso;
      #50;
      spi_sclk = 1'b0;
      spi_mosi = i < 31 ? request[30 - i] : 1'b0;
      #50;
    end
    spi_cs_n = 1'b1;
    #350;
  endtask

  // Read a register with a second frame
  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b0, address, 24'd0});
    frame({1'b0, 7'h00, 24'd0});
    data = response[15:0];
  endtask

  logic [15:0] data;
  int          polls;

  initial begin
    $display("control_core_tb: reset");
    #100;
    core_rst_n = 1'b0;
    bunch_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    #500;
    check("scan_out tied low", {28'd0, scan_out}, 32'd0);
    check("spi_miso low between frames", {31'd0, spi_miso}, 32'd0);

    $display("control_core_tb: identifier and settings");
    read(7'h00, data);
    check("CHIP_ID", {16'd0, data}, 32'h4B52);
    frame({1'b1, 7'h03, 8'd0, 16'd230});
    read(7'h03, data);
    check("TRIGGER_LATENCY", {16'd0, data}, 32'd230);
    check("latency reaches the bunch domain", {22'd0, dut.latency_bunch}, 32'd230);
    read(7'h08, data);
    check("SETTINGS_SYNCED", {31'd0, data[9]}, 32'd1);

    $display("control_core_tb: memory BIST");
    bist_mode = 1'b1;
    #100;
    frame({1'b1, 7'h01, 8'd0, 16'h000B});
    polls = 0;
    do begin
      read(7'h08, data);
      polls++;
    end while (!data[6] && polls < 20);
    check("BIST_DONE", {31'd0, data[6]}, 32'd1);
    check("BIST_RUNNING low", {31'd0, data[8]}, 32'd0);
    read(7'h0C, data);
    check("BIST_FAIL of the output buffers", {30'd0, data[13:12]}, 32'd0);
    check("BIST_FAIL of the link FIFOs", {20'd0, data[11:0]}, 32'd0);
    bist_mode = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
