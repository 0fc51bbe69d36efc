// Port harness of roc_core for unit benches
`timescale 1ns / 1ps

module core_harness;

  import link_encoder_pkg::*;

  // Trigger-line code words
  localparam logic [4:0] TRIGGER_IDLE = 5'b11110;
  localparam logic [4:0] TRIGGER_TRIG = 5'b01101;

  // Register addresses
  localparam logic [6:0] CONTROL      = 7'h01;
  localparam logic [6:0] LATENCY      = 7'h03;
  localparam logic [6:0] BOUND        = 7'h04;
  localparam logic [6:0] CMD_PAYLOAD  = 7'h06;
  localparam logic [6:0] CMD_ISSUE    = 7'h07;
  localparam logic [6:0] STATUS       = 7'h08;
  localparam logic [6:0] LINK_ALIGNED = 7'h09;
  localparam logic [6:0] LINK_ERROR   = 7'h0A;
  localparam logic [6:0] BIST_FAIL    = 7'h0C;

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

  // Clocks, the bunch clock rising at 12.5 ns + 25 ns per crossing
  always #4.1665 core_clk = ~core_clk;

  initial begin
    #12.5;
    forever begin
      bunch_clk = 1'b1;
      #12.5;
      bunch_clk = 1'b0;
      #12.5;
    end
  end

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

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  // Send one SPI frame at the minimum timing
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
    #450;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    frame({1'b1, address, 8'd0, data});
  endtask

  // Read a register with a second frame
  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b0, address, 24'd0});
    frame({1'b0, 7'h00, 24'd0});
    data = response[15:0];
  endtask

  // Pulse the resets of both domains and wait for the settings
  task automatic start();
    #100;
    core_rst_n = 1'b0;
    bunch_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    #2000;
  endtask

  // Send 8b/10b characters on every link, K28.5 when nothing else waits
  // Each link keeps its bits in a wide vector, first bit in bit 0, because arrays of queues indexed
  // by a variable lose entries in Verilator.
  logic [1999:0] link_bits [12];
  int            link_count [12];
  logic          link_disparity [12];

  initial begin
    for (int link = 0; link < 12; link++) begin
      link_bits[link] = '0;
      link_count[link] = 0;
      link_disparity[link] = 1'b0;
    end
  end

  task automatic queue_character(input int link, input logic [7:0] value, input logic is_control);
    logic [10:0] encoded;
    if (link_count[link] > 1980) begin
      $display("FAIL link %0d: more characters queued than the harness holds", link);
      failed++;
      return;
    end
    encoded = encode(value, is_control, link_disparity[link]);
    link_disparity[link] = encoded[10];
    for (int i = 9; i >= 0; i--) begin
      link_bits[link][link_count[link]] = encoded[i];
      link_count[link]++;
    end
  endtask

  task automatic send_hit(input int link, input logic [31:0] word);
    for (int i = 3; i >= 0; i--) begin
      queue_character(link, word[8 * i +: 8], 1'b0);
    end
  endtask

  function automatic bit link_idle(input int link);
    return link_count[link] < 4;
  endfunction

  always @(negedge bunch_clk) begin
    for (int link = 0; link < 12; link++) begin
      if (link_count[link] < 2) begin
        queue_character(link, 8'hBC, 1'b1);
      end
      link_data[2 * link + 1] = link_bits[link][0];
      link_data[2 * link] = link_bits[link][1];
      link_bits[link] = link_bits[link] >> 2;
      link_count[link] -= 2;
    end
  end

  // Send trigger-line frames, IDLE unless a TRIG is asked for
  int trigger_requests = 0;
  int trigger_frames = 0;
  int trigger_position = 0;
  logic [4:0] trigger_frame = TRIGGER_IDLE;

  always @(negedge bunch_clk) begin
    if (trigger_position == 0) begin
      trigger_frame = TRIGGER_IDLE;
      if (trigger_requests > 0) begin
        trigger_frame = TRIGGER_TRIG;
        trigger_requests--;
        trigger_frames++;
      end
    end
    trig_in = trigger_frame[4 - trigger_position];
    trigger_position = (trigger_position + 1) % 5;
  end

  // Receive the command lines, 16 bits from each start bit
  logic [15:0] line0_frames [$];
  logic [15:0] line1_frames [$];
  logic [15:0] command_shift [2];
  int          command_bits [2] = '{0, 0};

  always @(negedge bunch_clk) begin
    for (int line = 0; line < 2; line++) begin
      if (command_bits[line] > 0 || cmd_out[line]) begin
        command_shift[line] = {command_shift[line][14:0], cmd_out[line]};
        command_bits[line]++;
      end
    end
    if (command_bits[0] == 16) begin
      line0_frames.push_back(command_shift[0]);
      command_bits[0] = 0;
    end
    if (command_bits[1] == 16) begin
      line1_frames.push_back(command_shift[1]);
      command_bits[1] = 0;
    end
  end

  // Receive the lanes
  lane_receiver u_lanes (
    .lane_clk    (lane_clk),
    .lane_data   (lane_data),
    .bunch_rst_n (bunch_rst_n)
  );

  // Send one event through the core and check its record on the lanes
  // Link k sends a hit stamped k crossings before now, and the TRIG is placed so that its crossing
  // falls on one of the twelve stamps, so the record must hold exactly that hit. The crossing
  // counter is read only to stamp the hits.
  task automatic check_event(input string when, input int latency);
    logic [31:0] hits [12];
    logic [15:0] now;
    int          header;
    int          trailer;
    int          found;
    bit          record_ok;
    #2000;
    u_lanes.words.delete();
    @(negedge bunch_clk);
    now = dut.crossing_bunch;
    for (int link = 0; link < 12; link++) begin
      hits[link] = {8'(now - 16'(link)), 10'(17 * link + 3), 10'(29 * link + 5), 4'(link)};
      send_hit(link, hits[link]);
    end
    repeat (latency - 13) @(negedge bunch_clk);
    trigger_requests++;
    #15000;

    // Find the header, the hit and the trailer
    header = -1;
    trailer = -1;
    found = -1;
    for (int index = 0; index < u_lanes.words.size(); index++) begin
      if (u_lanes.words[index][63:60] == 4'hA && header < 0) begin
        header = index;
      end else if (u_lanes.words[index][63:60] == 4'hE && header >= 0 && trailer < 0) begin
        trailer = index;
      end
    end
    record_ok = header >= 0 && trailer == header + 2 && u_lanes.words.size() == 3;
    if (record_ok) begin
      for (int link = 0; link < 12; link++) begin
        if (u_lanes.words[header + 1] == {4'h5, 4'(link), 24'd0, hits[link]}) begin
          found = link;
        end
      end
    end
    check(record_ok && found >= 0 && u_lanes.words[header][35:28] == hits[found][31:24]
          && u_lanes.words[trailer][43:32] == 12'd1,
          $sformatf("%s: the event's record is %0d words, header at %0d, trailer at %0d, hit of link %0d",
                    when, u_lanes.words.size(), header, trailer, found));
    check(u_lanes.code_errors == 0, $sformatf("%s: %0d code errors on the lanes", when, u_lanes.code_errors));
  endtask

endmodule
