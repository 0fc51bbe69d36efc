// SPI, registers and settings transfer test
`timescale 1ns / 1ps

module control_registers_tb;

  localparam real CORE_HALF = 4.1665;
  localparam real BUNCH_HALF = 12.5;

  logic core_clk = 1'b0;
  logic bunch_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic core_rst_pad_n = 1'b1;
  logic bunch_rst_pad_n = 1'b1;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(BUNCH_HALF) bunch_clk = ~bunch_clk;

  // Clocks and resets
  logic       clk_core_root;
  logic       clk_bunch_root;
  logic       clk_spi_root;
  logic [2:0] core_rst_n;
  logic [2:0] bunch_rst_n;
  logic       spi_frame_rst_n;

  roc_clocks_resets u_clocks (
    .core_clk        (core_clk),
    .bunch_clk       (bunch_clk),
    .spi_sclk        (spi_sclk),
    .core_rst_pad_n  (core_rst_pad_n),
    .bunch_rst_pad_n (bunch_rst_pad_n),
    .spi_cs_n        (spi_cs_n),
    .test_mode       (1'b0),
    .clk_core_root   (clk_core_root),
    .clk_bunch_root  (clk_bunch_root),
    .clk_spi_root    (clk_spi_root),
    .core_rst_n      (core_rst_n),
    .bunch_rst_n     (bunch_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n)
  );

  // SPI slave
  logic        spi_request;
  logic        spi_write;
  logic [6:0]  spi_address;
  logic [15:0] spi_write_data;
  logic [31:0] spi_response;

  roc_spi_slave u_spi (
    .clk_spi_root    (clk_spi_root),
    .spi_frame_rst_n (spi_frame_rst_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .clk_core_root   (clk_core_root),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .spi_request     (spi_request),
    .spi_write       (spi_write),
    .spi_address     (spi_address),
    .spi_write_data  (spi_write_data),
    .spi_response    (spi_response)
  );

  // Registers with driven status inputs
  logic [11:0]       link_enable_core;
  logic [9:0]        latency_core;
  logic [7:0]        bound_core;
  logic [11:0]       max_hits;
  logic              build_enable;
  logic              output_enable;
  logic              counter_clear;
  logic              settings_written;
  logic              settings_restore;
  logic [11:0]       restore_link_enable;
  logic [9:0]        restore_latency;
  logic [7:0]        restore_bound;
  logic              settings_restored;
  logic              settings_synced;
  logic              command_issue;
  logic [2:0]        command_opcode;
  logic [1:0]        command_lines;
  logic [11:0]       command_payload;
  logic              bist_start;
  logic [11:0]       link_enable_bunch;
  logic [9:0]        latency_bunch;
  logic              settings_valid_bunch;

  logic [31:0]       trigger_count = '0;
  logic [31:0]       dropped_trigger_count = '0;
  logic [31:0]       event_count = '0;
  logic [31:0]       hit_word_count = '0;
  logic [31:0]       eligible_cycle_count = '0;
  logic [31:0]       truncated_hit_count = '0;
  logic [2:0][31:0]  expired_count = '0;
  logic [11:0][15:0] link_hit_count = '0;
  logic [11:0]       link_error_event = '0;
  logic [11:0]       link_overflow_event = '0;
  logic [11:0]       link_flush_start = '0;
  logic [11:0]       flush_error_event = '0;
  logic [11:0]       link_aligned_bunch = '0;
  logic              trigger_corrected_toggle = 1'b0;
  logic              trigger_error_toggle = 1'b0;
  logic              trigger_locked_bunch = 1'b0;
  logic              command_busy = 1'b0;

  roc_registers u_registers (
    .clk_core_root            (clk_core_root),
    .core_rst_n               (core_rst_n),
    .scan_en                  (1'b0),
    .spi_request              (spi_request),
    .spi_write                (spi_write),
    .spi_address              (spi_address),
    .spi_write_data           (spi_write_data),
    .spi_response             (spi_response),
    .link_enable_core         (link_enable_core),
    .latency_core             (latency_core),
    .bound_core               (bound_core),
    .max_hits                 (max_hits),
    .build_enable             (build_enable),
    .output_enable            (output_enable),
    .counter_clear            (counter_clear),
    .settings_written         (settings_written),
    .settings_restore         (settings_restore),
    .restore_link_enable      (restore_link_enable),
    .restore_latency          (restore_latency),
    .restore_bound            (restore_bound),
    .settings_restored        (settings_restored),
    .settings_synced          (settings_synced),
    .command_issue            (command_issue),
    .command_opcode           (command_opcode),
    .command_lines            (command_lines),
    .command_payload          (command_payload),
    .command_busy             (command_busy),
    .trigger_count            (trigger_count),
    .dropped_trigger_count    (dropped_trigger_count),
    .event_count              (event_count),
    .hit_word_count           (hit_word_count),
    .eligible_cycle_count     (eligible_cycle_count),
    .truncated_hit_count      (truncated_hit_count),
    .expired_count            (expired_count),
    .link_hit_count           (link_hit_count),
    .link_error_event         (link_error_event),
    .link_overflow_event      (link_overflow_event),
    .link_flush_start         (link_flush_start),
    .flush_error_event        (flush_error_event),
    .link_aligned_bunch       (link_aligned_bunch),
    .trigger_corrected_toggle (trigger_corrected_toggle),
    .trigger_error_toggle     (trigger_error_toggle),
    .trigger_locked_bunch     (trigger_locked_bunch),
    .queue_empty              (1'b1),
    .queue_full               (1'b0),
    .builder_busy             (1'b0),
    .lanes_running            (1'b0),
    .bist_start               (bist_start),
    .bist_done                (1'b0),
    .bist_running             (1'b0),
    .bist_fail                (14'd0)
  );

  roc_bunch_settings u_bunch_settings (
    .clk_core_root        (clk_core_root),
    .core_rst_n           (core_rst_n),
    .clk_bunch_root       (clk_bunch_root),
    .bunch_rst_n          (bunch_rst_n),
    .scan_en              (1'b0),
    .link_enable_core     (link_enable_core),
    .latency_core         (latency_core),
    .bound_core           (bound_core),
    .settings_written     (settings_written),
    .settings_restore     (settings_restore),
    .restore_link_enable  (restore_link_enable),
    .restore_latency      (restore_latency),
    .restore_bound        (restore_bound),
    .settings_restored    (settings_restored),
    .settings_synced      (settings_synced),
    .link_enable_bunch    (link_enable_bunch),
    .latency_bunch        (latency_bunch),
    .settings_valid_bunch (settings_valid_bunch)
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

  task automatic frame(input logic [31:0] request, input int edges);
    spi_cs_n = 1'b0;
    spi_mosi = request[31];
    #50;
    for (int i = 0; i < edges; i++) begin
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

  function automatic logic [31:0] read_request(input logic [6:0] address);
    return {1'b0, address, 24'd0};
  endfunction

  function automatic logic [31:0] write_request(input logic [6:0] address, input logic [15:0] data);
    return {1'b1, address, 8'd0, data};
  endfunction

  // Read a register with a second frame
  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame(read_request(address), 32);
    frame(read_request(7'h00), 32);
    data = response[15:0];
  endtask

  logic [15:0] data;

  // Count command pulses and keep the fields of the last one
  int          command_pulses = 0;
  logic [2:0]  pulse_opcode;
  logic [1:0]  pulse_lines;
  logic [11:0] pulse_payload;

  always @(posedge clk_core_root) begin
    if (command_issue) begin
      command_pulses++;
      pulse_opcode = command_opcode;
      pulse_lines = command_lines;
      pulse_payload = command_payload;
    end
  end

  initial begin
    // Start with the resets released so that their assertion is an edge
    $display("control_registers_tb: reset");
    #100;
    core_rst_pad_n = 1'b0;
    bunch_rst_pad_n = 1'b0;
    #100;
    core_rst_pad_n = 1'b1;
    bunch_rst_pad_n = 1'b1;
    #500;
    check("settings synced after both resets", {31'd0, settings_synced}, 32'd1);

    $display("control_registers_tb: first response and chip identifier");
    frame(read_request(7'h00), 32);
    check("response after reset", response, 32'h4000_0000);
    frame(read_request(7'h0D), 32);
    check("CHIP_ID response", response, 32'h8000_4B52);
    frame(read_request(7'h7F), 32);
    check("RECEIVE_LATENCY response", response, 32'h800D_0018);
    frame(write_request(7'h00, 16'h1234), 32);
    check("bad address response", response, 32'hA07F_0000);
    frame(read_request(7'h00), 32);
    check("read-only response", response, 32'h9000_1234);

    $display("control_registers_tb: settings reach the bunch domain");
    frame(write_request(7'h03, 16'd240), 32);
    frame(write_request(7'h02, 16'h0A5A), 32);
    frame(write_request(7'h04, 16'd99), 32);
    frame(read_request(7'h03), 32);
    check("write response", response, 32'h8004_0063);
    frame(read_request(7'h08), 32);
    check("TRIGGER_LATENCY read", response, 32'h8003_00F0);
    check("latency_bunch", {22'd0, latency_bunch}, 32'd240);
    check("link_enable_bunch", {20'd0, link_enable_bunch}, 32'h0A5A);
    frame(read_request(7'h08), 32);
    check("STATUS read", response, 32'h8008_0204);

    $display("control_registers_tb: configuration rule");
    frame(write_request(7'h03, 16'd124), 32);
    frame(read_request(7'h08), 32);
    frame(read_request(7'h08), 32);
    check("CONFIG_ERROR at L = B + 25", response, 32'h8008_0205);
    frame(write_request(7'h03, 16'd125), 32);
    frame(read_request(7'h08), 32);
    frame(read_request(7'h08), 32);
    check("no CONFIG_ERROR at L = B + 26", response, 32'h8008_0204);

    $display("control_registers_tb: core reset alone keeps the settings");
    core_rst_pad_n = 1'b0;
    #77;
    core_rst_pad_n = 1'b1;
    #300;
    check("latency_core restored", {22'd0, latency_core}, 32'd125);
    check("link_enable_core restored", {20'd0, link_enable_core}, 32'h0A5A);
    check("bound_core restored", {24'd0, bound_core}, 32'd99);
    check("settings synced after core reset", {31'd0, settings_synced}, 32'd1);
    frame(read_request(7'h02), 32);
    check("response after core reset", response, 32'h4000_0000);
    frame(read_request(7'h04), 32);
    check("LINK_ENABLE after core reset", response, 32'h8002_0A5A);

    $display("control_registers_tb: bunch reset alone keeps the settings");
    bunch_rst_pad_n = 1'b0;
    #60;
    check("bunch copies at reset", {22'd0, latency_bunch}, 32'd200);
    check("settings not synced in bunch reset", {31'd0, settings_synced}, 32'd0);
    bunch_rst_pad_n = 1'b1;
    #400;
    check("latency_bunch reloaded", {22'd0, latency_bunch}, 32'd125);
    check("link_enable_bunch reloaded", {20'd0, link_enable_bunch}, 32'h0A5A);
    check("settings synced after bunch reset", {31'd0, settings_synced}, 32'd1);
    frame(read_request(7'h00), 32);
    check("FE_LATENCY_BOUND after bunch reset", response, 32'h8004_0063);

    $display("control_registers_tb: write during a bunch reset");
    bunch_rst_pad_n = 1'b0;
    frame(write_request(7'h03, 16'd300), 32);
    #100;
    check("bunch copy held at reset", {22'd0, latency_bunch}, 32'd200);
    bunch_rst_pad_n = 1'b1;
    #600;
    check("bunch copy takes the write", {22'd0, latency_bunch}, 32'd300);

    $display("control_registers_tb: both resets restore the defaults");
    core_rst_pad_n = 1'b0;
    bunch_rst_pad_n = 1'b0;
    #100;
    core_rst_pad_n = 1'b1;
    bunch_rst_pad_n = 1'b1;
    #400;
    check("latency default", {22'd0, latency_core}, 32'd200);
    check("latency_bunch default", {22'd0, latency_bunch}, 32'd200);
    check("link_enable_bunch default", {20'd0, link_enable_bunch}, 32'h0FFF);

    $display("control_registers_tb: aborted frame");
    frame(read_request(7'h00), 32);
    frame(write_request(7'h05, 16'd17), 31);
    frame(read_request(7'h05), 32);
    check("aborted frame leaves the response", response, 32'h8000_4B52);
    frame(read_request(7'h00), 32);
    check("aborted write changed nothing", response, 32'h8005_03FF);

    $display("control_registers_tb: frame during core reset");
    core_rst_pad_n = 1'b0;
    frame(write_request(7'h05, 16'd33), 32);
    core_rst_pad_n = 1'b1;
    #300;
    frame(read_request(7'h05), 32);
    check("CORE_RESET response", response, 32'h4000_0000);
    frame(read_request(7'h00), 32);
    check("dropped write changed nothing", response, 32'h8005_03FF);

    $display("control_registers_tb: core reset released inside a frame");
    core_rst_pad_n = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b1;
    #50;
    for (int i = 0; i < 32; i++) begin
      logic [31:0] request;
      request = write_request(7'h05, 16'd44);
      if (i == 30) begin
        core_rst_pad_n = 1'b1;
      end
      spi_sclk = 1'b1;
      #50;
      spi_sclk = 1'b0;
      spi_mosi = i < 31 ? request[30 - i] : 1'b0;
      #50;
    end
    spi_cs_n = 1'b1;
    #350;
    frame(read_request(7'h05), 32);
    check("frame 100 ns after reset release executed", response, 32'h8005_002C);

    $display("control_registers_tb: core reset inside a frame keeps its response");
    frame(read_request(7'h00), 32);
    fork
      frame(read_request(7'h0D), 32);
      begin
        #1000;
        core_rst_pad_n = 1'b0;
        #2700;
        core_rst_pad_n = 1'b1;
      end
    join
    check("response of the frame cut by the reset", response, 32'h8000_4B52);
    #300;
    frame(read_request(7'h00), 32);
    check("next response after the reset", response, 32'h4000_0000);

    $display("control_registers_tb: core reset during a settings transfer");
    for (int delay = 0; delay < 100; delay += 2) begin
      logic [9:0] old_latency;
      logic [9:0] new_latency;
      old_latency = 10'(150 + delay);
      new_latency = 10'(300 + delay);
      frame(write_request(7'h03, 16'(old_latency)), 32);
      #600;
      fork
        frame(write_request(7'h03, 16'(new_latency)), 32);
        begin
          @(posedge u_bunch_settings.request);
          #(delay);
          core_rst_pad_n = 1'b0;
          #2;
          core_rst_pad_n = 1'b1;
        end
      join
      #600;
      if (latency_bunch != old_latency && latency_bunch != new_latency) begin
        check($sformatf("bunch copy after a reset %0d ns into the transfer", delay), {22'd0, latency_bunch},
              {22'd0, old_latency});
      end else begin
        check($sformatf("copies agree after a reset %0d ns into the transfer", delay), {22'd0, latency_core},
              {22'd0, latency_bunch});
      end
    end
    frame(write_request(7'h03, 16'd125), 32);

    $display("control_registers_tb: counters and snapshot");
    trigger_count = 32'h0001_FFFE;
    frame(read_request(7'h10), 32);
    trigger_count = 32'h0002_0003;
    frame(read_request(7'h11), 32);
    check("low half", response, 32'h8010_FFFE);
    frame(read_request(7'h11), 32);
    check("held high half", response, 32'h8011_0001);
    frame(read_request(7'h11), 32);
    check("high half holds", response, 32'h8011_0001);
    expired_count[0] = 32'h0000_FFFF;
    expired_count[1] = 32'h0000_0002;
    expired_count[2] = 32'h0001_0000;
    frame(read_request(7'h1A), 32);
    frame(read_request(7'h1B), 32);
    check("expired sum low", response, 32'h801A_0001);
    frame(read_request(7'h00), 32);
    check("expired sum high", response, 32'h801B_0002);
    link_hit_count[11] = 16'hBEEF;
    frame(read_request(7'h2B), 32);
    frame(read_request(7'h2C), 32);
    check("LINK_HIT_COUNT of link 11", response, 32'h802B_BEEF);
    frame(read_request(7'h00), 32);
    check("address past the link counters", response, 32'hA02C_0000);

    $display("control_registers_tb: trigger-line counts and clear");
    for (int i = 0; i < 3; i++) begin
      trigger_corrected_toggle = ~trigger_corrected_toggle;
      #100;
    end
    trigger_error_toggle = ~trigger_error_toggle;
    #100;
    frame(read_request(7'h1E), 32);
    frame(read_request(7'h1F), 32);
    check("TRIGGER_CORRECTED_COUNT", response, 32'h801E_0003);
    frame(read_request(7'h00), 32);
    check("TRIGGER_ERROR_COUNT", response, 32'h801F_0001);
    // Report a corrected frame in the cycle of the clear
    fork
      frame(write_request(7'h01, 16'h0007), 32);
      begin
        @(posedge spi_request);
        #1;
        trigger_corrected_toggle = ~trigger_corrected_toggle;
      end
    join
    frame(read_request(7'h1E), 32);
    frame(read_request(7'h01), 32);
    check("clear wins over an increment", response, 32'h801E_0000);
    frame(read_request(7'h00), 32);
    check("CONTROL reads back without pulses", response, 32'h8001_0003);

    $display("control_registers_tb: sticky flags");
    @(negedge clk_core_root);
    link_error_event = 12'h801;
    @(negedge clk_core_root);
    link_error_event = '0;
    frame(read_request(7'h0A), 32);
    frame(write_request(7'h0A, 16'h0001), 32);
    check("LINK_ERROR set", response, 32'h800A_0801);
    frame(read_request(7'h0A), 32);
    check("RW1C write response", response, 32'h800A_0001);
    frame(read_request(7'h00), 32);
    check("LINK_ERROR bit 0 cleared", response, 32'h800A_0800);

    // Set bit 11 again in the cycle of its clearing write
    fork
      frame(write_request(7'h0A, 16'h0800), 32);
      begin
        @(posedge u_registers.execute);
        #1;
        link_error_event = 12'h800;
        @(posedge clk_core_root);
        #1;
        link_error_event = '0;
      end
    join
    frame(read_request(7'h0A), 32);
    frame(read_request(7'h00), 32);
    check("hardware set wins over clear", response, 32'h800A_0800);
    frame(write_request(7'h0A, 16'h0800), 32);
    frame(read_request(7'h0A), 32);
    frame(read_request(7'h00), 32);
    check("LINK_ERROR cleared", response, 32'h800A_0000);

    $display("control_registers_tb: overflow sets both flags");
    @(negedge clk_core_root);
    link_overflow_event = 12'h024;
    @(negedge clk_core_root);
    link_overflow_event = '0;
    frame(read_request(7'h0B), 32);
    frame(read_request(7'h0A), 32);
    check("LINK_OVERFLOW set", response, 32'h800B_0024);
    frame(write_request(7'h0A, 16'h0FFF), 32);
    check("LINK_ERROR set by the overflow", response, 32'h800A_0024);
    frame(write_request(7'h0B, 16'h0FFF), 32);
    frame(read_request(7'h0A), 32);
    frame(read_request(7'h0B), 32);
    check("LINK_ERROR cleared alone", response, 32'h800A_0000);
    frame(read_request(7'h00), 32);
    check("LINK_OVERFLOW cleared", response, 32'h800B_0000);

    $display("control_registers_tb: a flush during an event sets LINK_ERROR, one outside an event does not");
    @(negedge clk_core_root);
    link_flush_start = 12'hFFF;
    flush_error_event = 12'h0F0;
    @(negedge clk_core_root);
    link_flush_start = '0;
    flush_error_event = '0;
    frame(read_request(7'h0A), 32);
    frame(write_request(7'h0A, 16'h0FFF), 32);
    check("LINK_ERROR set by the flush", response, 32'h800A_00F0);
    frame(read_request(7'h0A), 32);
    frame(read_request(7'h0B), 32);
    check("LINK_ERROR cleared after the flush", response, 32'h800A_0000);
    frame(read_request(7'h00), 32);
    check("LINK_OVERFLOW untouched by the flush", response, 32'h800B_0000);

    $display("control_registers_tb: command writes while a command is busy");
    command_pulses = 0;
    frame(write_request(7'h06, 16'h0ABC), 32);
    frame(write_request(7'h07, 16'h000B), 32);
    check("command pulses for an idle issue", command_pulses, 1);

    // Hold the command busy as the encoder would while its frame waits
    command_busy = 1'b1;
    command_pulses = 0;
    frame(read_request(7'h07), 32);
    frame(write_request(7'h06, 16'h0123), 32);
    check("CMD_ISSUE reads busy", response, 32'h8007_800B);
    frame(write_request(7'h07, 16'h0014), 32);
    check("ignored CMD_PAYLOAD write response", response, 32'h8006_0123);
    frame(read_request(7'h06), 32);
    check("ignored CMD_ISSUE write response", response, 32'h8007_0014);
    frame(read_request(7'h07), 32);
    check("CMD_PAYLOAD kept while busy", response, 32'h8006_0ABC);
    frame(read_request(7'h00), 32);
    check("CMD_ISSUE kept while busy", response, 32'h8007_800B);
    check("no command pulse while busy", command_pulses, 0);

    $display("control_registers_tb: command writes after busy falls");
    command_busy = 1'b0;
    #100;
    frame(read_request(7'h06), 32);
    frame(read_request(7'h07), 32);
    check("CMD_PAYLOAD after busy falls", response, 32'h8006_0ABC);
    frame(write_request(7'h06, 16'h0123), 32);
    check("CMD_ISSUE after busy falls", response, 32'h8007_000B);
    frame(write_request(7'h07, 16'h0014), 32);
    frame(read_request(7'h06), 32);
    frame(read_request(7'h07), 32);
    check("CMD_PAYLOAD written when idle", response, 32'h8006_0123);
    frame(read_request(7'h00), 32);
    check("CMD_ISSUE written when idle", response, 32'h8007_0014);
    check("one command pulse after busy falls", command_pulses, 1);
    check("opcode of that command", {29'd0, pulse_opcode}, 32'd4);
    check("lines of that command", {30'd0, pulse_lines}, 32'd2);
    check("payload of that command", {20'd0, pulse_payload}, 32'h0123);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
