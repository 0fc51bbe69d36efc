// Top-level bench of roc_chip
module roc_tb;

  import roc_tb_pkg::*;

  logic [23:0] link_data;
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
  logic [3:0]  scan_in = 4'd0;
  logic [1:0]  cmd_out;
  logic [3:0]  lane_data;
  logic        lane_clk;
  logic        spi_miso;
  logic [3:0]  scan_out;

  string       test = "";
  real         period_ns = 8.3333;
  logic        running = 1'b0;
  logic        judging = 1'b0;
  logic        lanes_tolerant = 1'b0;
  logic        command_tolerant = 1'b0;
  int          tick = 0;
  int          trigger_item = 0;
  int          trigger_phase = 0;
  logic [4:0]  trigger_idle = 5'b00000;
  logic [4:0]  trigger_code = 5'b00000;
  logic [15:0] captured [16];
  logic [31:0] previous_request = '0;
  int          spi_checked = 0;
  realtime     tolerant_until = 0.0;
  realtime     spi_released = -1000.0;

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

  // Bunch clock, rising at 12.5 ns + 25 ns per crossing
  initial begin
    #12.5;
    forever begin
      bunch_clk = 1'b1;
      #12.5;
      bunch_clk = 1'b0;
      #12.5;
    end
  end

  // Core clock at the period given on the command line
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // Front-end links
  for (genvar link = 0; link < 12; link++) begin : g_link
    roc_tb_link #(
      .LINK (link)
    ) u_link (
      .bunch_clk (bunch_clk),
      .running   (running),
      .pair      (link_data[2 * link +: 2])
    );
  end

  // Trigger line, one bit per crossing, IDLE between commands
  always @(negedge bunch_clk) begin
    int position;
    tick++;
    if (running) begin
      position = ((tick - trigger_phase) % 5 + 5) % 5;
      if (position == 0) begin
        trigger_code = trigger_idle;
        if (trigger_items[trigger_item][39:32] != 8'hFF) begin
          if (int'(trigger_items[trigger_item][31:0]) == tick + 4) begin
            trigger_code = trigger_items[trigger_item][36:32];
            trigger_item++;
          end else if (int'(trigger_items[trigger_item][31:0]) < tick + 4) begin
            fail($sformatf("trigger frame for tick %0d is off the frame grid", trigger_items[trigger_item][31:0]));
            trigger_item++;
          end
        end
      end
      trig_in = trigger_code[4 - position];
    end
  end

  // Lanes and command lines
  roc_tb_lanes u_lanes (
    .lane_clk  (lane_clk),
    .lane_data (lane_data),
    .running   (judging),
    .tolerant  (lanes_tolerant)
  );

  roc_tb_command u_command (
    .bunch_clk (bunch_clk),
    .cmd_out   (cmd_out),
    .running   (judging),
    .tolerant  (command_tolerant)
  );

  // Check that spi_miso is low between frames
  always @(negedge bunch_clk) begin
    if (judging && spi_cs_n && spi_miso !== 1'b0) begin
      fail("spi_miso is not low while spi_cs_n is high");
    end
  end

  // Keep the lane receiver tolerant until the lanes are back after a reset
  always @(negedge bunch_clk) begin
    if (lanes_tolerant && $realtime > tolerant_until && core_rst_n && bunch_rst_n) begin
      lanes_tolerant = 1'b0;
    end
  end

  // SPI master in mode 0: data out after each rising edge, data in sampled at the rising edge
  task automatic spi_transfer(input logic [31:0] request, input int edges, output logic [31:0] response);
    logic held;
    response = '0;

    // Keep spi_cs_n high for its minimum time when frames are late and follow each other
    if ($realtime < spi_released + 200.0) begin
      #(spi_released + 200.0 - $realtime);
    end
    spi_cs_n = 1'b0;
    spi_mosi = request[31];
    #50;
    for (int i = 0; i < edges; i++) begin
      if (i < 32) begin
        response[31 - i] = spi_miso;
      end else if (i == 32) begin
        held = spi_miso;
      end else if (spi_miso !== held) begin
        fail($sformatf("spi_miso changes at rising edge %0d of request %08h, after the 32nd", i, request));
      end
      spi_sclk = 1'b1;
      #10;
      if (i < 31) begin
        spi_mosi = request[30 - i];
      end
      #40;
      spi_sclk = 1'b0;
      #50;
    end
    if (edges > 32 && spi_miso !== held) begin
      fail($sformatf("spi_miso changes after the last rising edge of request %08h", request));
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_released = $realtime;
  endtask

  task automatic spi_action(input logic [207:0] action);
    logic [31:0] request;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] options;
    logic [31:0] alternate;
    logic [31:0] response;
    int edges;
    request = action[159:128];
    expected = action[127:96];
    mask = action[95:64];
    options = action[63:32];
    alternate = action[31:0];
    edges = int'(options[5:0]);
    spi_transfer(request, edges, response);
    if (edges < 32) begin
      return;
    end
    spi_checked++;
    if (((response ^ expected) & mask) != '0 && !(options[12] && ((response ^ alternate) & mask) == '0)) begin
      fail($sformatf("SPI response to request %08h: got %08h, expected %08h (mask %08h%s)", previous_request,
                     response, expected, mask, options[12] ? $sformatf(", or %08h", alternate) : ""));
    end
    if (options[11:8] != 4'd0) begin
      captured[options[11:8]] = response[15:0];
    end
    previous_request = request;
  endtask

  task automatic reset_pulse(input bit core, input real width);
    lanes_tolerant = 1'b1;
    command_tolerant = !core;
    resync = 1;
    // A bunch reset cuts the lane word in flight, so the record in progress
    // may end there and the next header starts over.
    if (!core) begin
      in_record = 0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      bunch_rst_n = 1'b0;
    end
    #(width);
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    tolerant_until = $realtime + (core ? 2000.0 : 4000.0);
    #200;
    command_tolerant = 1'b0;
  endtask

  function automatic string figure_name(int index);
    case (index)
      0: return "full_load_start_ns";
      1: return "full_load_end_ns";
      2: return "partial_load_start_ns";
      3: return "partial_load_end_ns";
      4: return "idle_start_ns";
      default: return "idle_end_ns";
    endcase
  endfunction

  task automatic throughput();
    longint hits;
    longint cycles;
    hits = longint'({captured[2], captured[1]});
    cycles = longint'({captured[4], captured[3]});
    if (cycles == 0) begin
      fail("ELIGIBLE_CYCLE_COUNT reads zero");
    end else begin
      if (cycles < hits) begin
        fail($sformatf("%0d hit words in %0d eligible cycles", hits, cycles));
      end
      $display("bench: %0d hit words in %0d eligible cycles", hits, cycles);
      $display("FIGURE builder_words_per_kcycle %0d", 1000 * hits / cycles);
    end
  endtask

  task automatic load(string folder);
    $readmemh({folder, "/config.hex"}, config_words);
    $readmemh({folder, "/links.hex"}, link_items);
    $readmemh({folder, "/triggers.hex"}, trigger_items);
    $readmemh({folder, "/records.hex"}, record_items);
    $readmemh({folder, "/commands.hex"}, command_items);
    $readmemh({folder, "/actions.hex"}, action_items);
    record_count = 0;
    while (record_count < RECORD_ITEMS && !record_items[record_count][135]) begin
      record_count++;
    end
    u_command.command_count = 0;
    while (u_command.command_count < COMMAND_ITEMS && !command_items[u_command.command_count][63]) begin
      u_command.command_count++;
    end
    trigger_phase = int'(config_words[1]);
    trigger_idle = config_words[14][4:0];
  endtask

  // Progress
  initial begin
    forever begin
      #100000;
      $display("bench: %0d us, %0d records and %0d words received", $time / 1000, records_received,
               words_received);
    end
  end

  initial begin
    logic [207:0] action;
    realtime when;
    for (int slot = 0; slot < 16; slot++) begin
      captured[slot] = '0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test=NAME given");
      $finish;
    end
    load({"tests/cases/", test});
    build_decode_table();
    $display("bench: run %s, %0d expected record words, %0d command frames, watchdog %0d us", test, record_count,
             u_command.command_count, config_words[0]);

    // Watchdog
    fork
      begin
        #(real'(config_words[0]) * 1000.0);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none

    // Pulse both resets twice
    // The second pulse gives every reset synchronizer's output a falling
    // edge, whatever state the simulator started its flops in.
    #2;
    core_rst_n = 1'b0;
    bunch_rst_n = 1'b0;
    running = 1'b1;
    #98;
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    #150;
    core_rst_n = 1'b0;
    bunch_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    bunch_rst_n = 1'b1;
    #50;
    judging = 1'b1;

    // Apply resets at their own times, beside the SPI frames
    fork
      for (int index = 0; index < ACTION_ITEMS; index++) begin
        automatic logic [207:0] reset_action = action_items[index];
        if (reset_action[207:200] == 8'hFF) begin
          break;
        end
        if (reset_action[207:200] == 8'd2 || reset_action[207:200] == 8'd3) begin
          if ($realtime < real'(reset_action[199:160])) begin
            #(real'(reset_action[199:160]) - $realtime);
          end
          $display("bench: %s reset at %0t", reset_action[207:200] == 8'd2 ? "core" : "bunch", $realtime);
          fork
            reset_pulse(reset_action[207:200] == 8'd2, real'(reset_action[159:128]));
          join_none
        end
      end
    join_none
    for (int index = 0; index < ACTION_ITEMS; index++) begin
      action = action_items[index];
      if (action[207:200] == 8'd2 || action[207:200] == 8'd3) begin
        continue;
      end
      if (action[207:200] == 8'hFF) begin
        break;
      end
      when = real'(action[199:160]);
      if ($realtime < when) begin
        #(when - $realtime);
      end else if (action[207:200] == 8'd1 && action[45] && $realtime > when) begin
        fail($sformatf("SPI frame due at %0t ns starts late", action[199:160]));
      end
      case (action[207:200])
        8'd1: spi_action(action);
        8'd2, 8'd3: begin
          automatic bit core = action[207:200] == 8'd2;
          automatic real width = real'(action[159:128]);
          fork
            reset_pulse(core, width);
          join_none
        end
        8'd4: bist_mode = action[128];
        8'd5: begin
          automatic int waited = 0;
          $display("bench: %0d us, waiting for the records of %0d words", $time / 1000, action[159:128]);
          while (!records_done(int'(action[159:128])) && waited < 200) begin
            #1000;
            waited++;
          end
          if (waited == 200) begin
            fail($sformatf("records missing 200 us after they were due, from word %0d (event %0d)",
                           in_record ? record_start : expect_index,
                           record_items[in_record ? record_start : expect_index][59:44]));
          end
        end
        8'd6: begin
          if ($realtime - u_lanes.last_edge < real'(action[159:128]) || lane_clk !== 1'b0 || lane_data !== 4'd0) begin
            fail($sformatf("lanes not stopped for the last %0d ns", action[159:128]));
          end
        end
        8'd7: $display("FIGURE %s %0d", figure_name(int'(action[159:128])), $time);
        8'd8: throughput();
        default: begin
          if (!records_done(record_count)) begin
            fail($sformatf("records missing from word %0d (event %0d)", in_record ? record_start : expect_index,
                           record_items[in_record ? record_start : expect_index][59:44]));
          end
          void'(u_command.missing());
          $display("bench: %0d records, %0d words, %0d lane starts, %0d SPI responses checked", records_received,
                   words_received, u_lanes.starts, spi_checked);
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %0d errors", errors);
          end
          $finish;
        end
      endcase
    end
  end

endmodule
