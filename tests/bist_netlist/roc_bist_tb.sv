// Memory BIST on the chip netlist
module roc_bist_tb;

  localparam logic [6:0] ADDRESS_CHIP_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h08;
  localparam logic [6:0] ADDRESS_BIST_FAIL = 7'h0C;
  localparam int STATUS_BIST_DONE = 6;
  localparam int STATUS_BIST_FAIL = 7;
  localparam int STATUS_BIST_RUNNING = 8;
  localparam int BIST_CYCLES = 5132;

  logic        bunch_clk = 1'b0;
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

  real         period_ns = 8.3333;
  int          errors = 0;
  string       first_error = "";
  logic        first_frame = 1'b1;
  realtime     last_edge = 0.0;
  logic [31:0] last_request = '0;

  roc_chip dut (
    .link_data   (24'd0),
    .bunch_clk   (bunch_clk),
    .trig_in     (1'b0),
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

  // Clocks
  initial begin
    forever begin
      #12.5;
      bunch_clk = ~bunch_clk;
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $display("bist: error at %0.0f ns: %s", $realtime, message);
  endfunction

  // Send one SPI frame in mode 0 and return the response to the frame before
  task automatic frame(input logic [31:0] request, output logic [31:0] response);
    response = '0;
    spi_cs_n = 1'b0;
    spi_mosi = request[31];
    #50;
    for (int i = 0; i < 32; i++) begin
      response[31 - i] = spi_miso;
      spi_sclk = 1'b1;
      last_edge = $realtime;
      #10;
      if (i < 31) begin
        spi_mosi = request[30 - i];
      end
      #40;
      spi_sclk = 1'b0;
      #50;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (!first_frame && (response[31] !== 1'b1 || response[30:16] !== {8'd0, last_request[30:24]})) begin
      fail($sformatf("response %08h to request %08h is not a valid response", response, last_request));
    end
    first_frame = 1'b0;
    last_request = request;
    #500;
  endtask

  // Send a frame whose last rising edge falls at the given time
  task automatic frame_at(input realtime when, input logic [31:0] request, output logic [31:0] response);
    if (when - 3150.0 > $realtime) begin
      #(when - 3150.0 - $realtime);
    end
    frame(request, response);
  endtask

  function automatic logic [31:0] read_request(logic [6:0] address);
    return {1'b0, address, 24'd0};
  endfunction

  function automatic logic [31:0] write_request(logic [6:0] address, logic [15:0] data);
    return {1'b1, address, 8'd0, data};
  endfunction

  function automatic void expect_status(logic [15:0] status, logic running, logic done, string when);
    $display("bist: STATUS %04h %s", status, when);
    if (status[STATUS_BIST_RUNNING] !== running || status[STATUS_BIST_DONE] !== done) begin
      fail($sformatf("STATUS %04h %s, expected BIST_RUNNING %0d and BIST_DONE %0d", status, when, running, done));
    end
  endfunction

  logic [31:0] response;
  logic [15:0] status;
  realtime     started;

  initial begin
    // Pulse both resets twice, so that every reset synchronizer sees a falling edge
    #2;
    core_rst_n = 1'b0;
    bunch_rst_n = 1'b0;
    #98;
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    #150;
    core_rst_n = 1'b0;
    bunch_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    #2000;
    $display("bist: resets released, core clock period %0.4f ns", period_ns);

    // Read the chip identifier
    frame(read_request(ADDRESS_CHIP_ID), response);
    frame(read_request(ADDRESS_STATUS), response);
    $display("bist: CHIP_ID %04h", response[15:0]);
    if (response[15:0] !== 16'h4B52) begin
      fail($sformatf("CHIP_ID reads %04h, expected 4b52", response[15:0]));
    end

    // Write BIST_START with bist_mode low, which must be ignored
    frame(write_request(ADDRESS_CONTROL, 16'h000B), response);
    frame(read_request(ADDRESS_STATUS), response);
    frame(read_request(ADDRESS_STATUS), response);
    expect_status(response[15:0], 1'b0, 1'b0, "after BIST_START with bist_mode low");

    // Raise bist_mode and start the run
    bist_mode = 1'b1;
    #1000;
    frame(read_request(ADDRESS_STATUS), response);
    frame(write_request(ADDRESS_CONTROL, 16'h000B), response);
    started = last_edge;
    expect_status(response[15:0], 1'b0, 1'b0, "with bist_mode high, before BIST_START");
    $display("bist: BIST_START written at %0.0f ns", started);

    // Read STATUS at once and at 95% and 105% of the run's 5,132 cycles
    frame(read_request(ADDRESS_STATUS), response);
    if (response[15:0] !== 16'h000B) begin
      fail($sformatf("the write of CONTROL returns %04h", response[15:0]));
    end
    frame(read_request(ADDRESS_STATUS), response);
    expect_status(response[15:0], 1'b1, 1'b0, "after BIST_START");
    frame_at(started + 0.95 * BIST_CYCLES * period_ns, read_request(ADDRESS_STATUS), response);
    frame_at(started + 1.05 * BIST_CYCLES * period_ns, read_request(ADDRESS_STATUS), response);
    expect_status(response[15:0], 1'b1, 1'b0,
                  $sformatf("%0.1f us after BIST_START", 0.95 * BIST_CYCLES * period_ns / 1000.0));
    frame(read_request(ADDRESS_BIST_FAIL), response);
    status = response[15:0];
    expect_status(status, 1'b0, 1'b1, $sformatf("%0.1f us after BIST_START", 1.05 * BIST_CYCLES * period_ns / 1000.0));

    // Read the fail bit of every SRAM
    frame(read_request(ADDRESS_CHIP_ID), response);
    $display("bist: BIST_FAIL %04h", response[15:0]);
    for (int sram = 0; sram < 12; sram++) begin
      if (response[sram] !== 1'b0) begin
        fail($sformatf("link FIFO %0d fails March C- (BIST_FAIL bit %0d)", sram, sram));
      end
    end
    for (int sram = 12; sram < 14; sram++) begin
      if (response[sram] !== 1'b0) begin
        fail($sformatf("output buffer %0d fails March C- (BIST_FAIL bit %0d)", sram - 12, sram));
      end
    end
    if (status[STATUS_BIST_FAIL] !== |response[13:0]) begin
      fail($sformatf("STATUS.BIST_FAIL is %0d with BIST_FAIL %04h", status[STATUS_BIST_FAIL], response[15:0]));
    end

    if (errors == 0) begin
      $display("bist: PASS, all 14 SRAMs pass March C-, BIST_FAIL %04h", response[15:0]);
    end else begin
      $display("bist: FAIL, %0d errors, first: %s", errors, first_error);
    end
    $finish;
  end

endmodule
