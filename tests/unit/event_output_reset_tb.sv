// Core reset of the output unit with the lanes backlogged
`timescale 1ns / 1ps

module event_output_reset_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real BUNCH_HALF = 12.5;

  logic clk_core_root = 1'b0;
  logic clk_bunch_root = 1'b0;
  logic [2:0] core_rst_n = 3'b000;
  logic [2:0] bunch_rst_n = 3'b000;

  always #(CORE_HALF) clk_core_root = ~clk_core_root;
  always #(BUNCH_HALF) clk_bunch_root = ~clk_bunch_root;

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

  // Output buffers, written by the bench as the builder does
  logic [1:0]       buffer_write = 2'b00;
  logic [8:0]       buffer_write_address = '0;
  logic [63:0]      buffer_write_data = '0;
  logic [1:0]       buffer_read;
  logic [8:0]       buffer_read_address;
  logic [1:0][63:0] buffer_read_data;
  logic [1:0]       buffer_busy;
  logic             clk_output_unit;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_obuf
    roc_obuf_ram u_obuf (
      .clk_core      (clk_output_unit),
      .core_rst_n    (core_rst_n[0]),
      .scan_en       (1'b0),
      .write_enable  (buffer_write[buffer]),
      .write_address (buffer_write_address),
      .write_data    (buffer_write_data),
      .read_enable   (buffer_read[buffer]),
      .read_address  (buffer_read_address),
      .read_data     (buffer_read_data[buffer]),
      .bist_enable   (1'b0),
      .bist_clear    (1'b0),
      .bist_valid    (1'b0),
      .bist_write    (1'b0),
      .bist_address  (9'd0),
      .bist_data     (1'b0),
      .bist_fail     (),
      .busy          (buffer_busy[buffer])
    );
  end

  logic       drain_ready = 1'b0;
  logic       drain_buffer = 1'b0;
  logic [9:0] drain_length = '0;
  logic       drain_done;
  logic [3:0] lane_data;
  logic       lane_clk;
  logic       lanes_running;

  roc_output_unit u_output (
    .clk_core_root       (clk_core_root),
    .core_rst_n          (core_rst_n),
    .clk_bunch_root      (clk_bunch_root),
    .bunch_rst_n         (bunch_rst_n),
    .scan_en             (1'b0),
    .bist_mode           (1'b0),
    .output_enable       (1'b1),
    .drain_ready         (drain_ready),
    .drain_buffer        (drain_buffer),
    .drain_length        (drain_length),
    .drain_done          (drain_done),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .buffer_busy         (buffer_busy),
    .clk_core_unit       (clk_output_unit),
    .lane_data           (lane_data),
    .lane_clk            (lane_clk),
    .lanes_running       (lanes_running)
  );

  lane_receiver u_lanes (
    .lane_clk    (lane_clk),
    .lane_data   (lane_data),
    .bunch_rst_n (bunch_rst_n[0])
  );

  // Fill a buffer with words of one pattern, so that each word tells its buffer and address
  logic [63:0] written [$];

  task automatic fill_buffer(input int buffer, input int count, input logic [15:0] tag);
    written.delete();
    for (int address = 0; address < count; address++) begin
      automatic logic [63:0] word = {4'h5, tag[11:0], 16'(address), $urandom};
      @(negedge clk_core_root);
      buffer_write = 2'(1 << buffer);
      buffer_write_address = 9'(address);
      buffer_write_data = word;
      written.push_back(word);
    end
    @(negedge clk_core_root);
    buffer_write = 2'b00;
  endtask

  // Pulse the core reset as the pad and its synchronizers give it
  task automatic core_reset(input real width);
    core_rst_n = 3'b000;
    #(width);
    repeat (2) @(posedge clk_core_root);
    #0.1;
    core_rst_n = 3'b111;
  endtask

  // Check that the lanes carried written words only, in address order
  task automatic check_words(input string when, input bit complete);
    int last = -1;
    int bad = 0;
    for (int index = 0; index < u_lanes.words.size(); index++) begin
      automatic int position = -1;
      for (int address = last + 1; address < written.size(); address++) begin
        if (written[address] == u_lanes.words[index]) begin
          position = address;
          break;
        end
      end
      if (position < 0) begin
        if (bad < 3) begin
          $display("%s: word %0d on the lanes is %016h, which is no written word after address %0d", when,
                   index, u_lanes.words[index], last);
        end
        bad++;
      end else begin
        last = position;
      end
    end
    check(bad == 0, $sformatf("%s: %0d of %0d words on the lanes were never written there", when, bad,
                              u_lanes.words.size()));
    if (complete) begin
      check(u_lanes.words.size() == written.size(), $sformatf("%s: %0d words received, %0d written", when,
                                                              u_lanes.words.size(), written.size()));
    end
    check(u_lanes.code_errors == 0, $sformatf("%s: %0d code errors on the lanes", when, u_lanes.code_errors));
    u_lanes.words.delete();
    u_lanes.code_errors = 0;
  endtask

  initial begin
    #100;
    core_rst_n = 3'b111;
    bunch_rst_n = 3'b111;
    #500;

    // Cut a full buffer at phases spread over one lane word, 250 ns
    for (int run = 0; run < 10; run++) begin
      $display("event_output_reset: run %0d, core reset of 6 ns while a full buffer drains", run);
      fill_buffer(run % 2, 512, 16'(run));
      @(negedge clk_core_root);
      drain_buffer = 1'(run % 2);
      drain_length = 10'd512;
      drain_ready = 1'b1;
      #(20000.0 + 27.1 * run);
      check(!drain_done && lanes_running, $sformatf("run %0d: buffer still draining at the reset", run));
      fork
        core_reset(6.0);
      join_none
      #1;
      drain_ready = 1'b0;
      #5000;
      check(!lane_clk && !drain_done, $sformatf("run %0d: lanes stopped and drain idle after the reset", run));
      check_words($sformatf("run %0d", run), 1'b0);
    end

    $display("event_output_reset: a buffer after the resets");
    fill_buffer(0, 40, 16'hFFF);
    @(negedge clk_core_root);
    drain_buffer = 1'b0;
    drain_length = 10'd40;
    drain_ready = 1'b1;
    wait (drain_done);
    @(negedge clk_core_root);
    drain_ready = 1'b0;
    #15000;
    check_words("after the resets", 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
