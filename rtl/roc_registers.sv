// Configuration and status registers
module roc_registers (
  input  logic              clk_core_root,
  input  logic [2:0]        core_rst_n,
  input  logic              scan_en,

  input  logic              spi_request,
  input  logic              spi_write,
  input  logic [6:0]        spi_address,
  input  logic [15:0]       spi_write_data,
  output logic [31:0]       spi_response,

  output logic [11:0]       link_enable_core,
  output logic [9:0]        latency_core,
  output logic [7:0]        bound_core,
  output logic [11:0]       max_hits,
  output logic              build_enable,
  output logic              output_enable,
  output logic              counter_clear,

  output logic              settings_written,
  input  logic              settings_restore,
  input  logic [11:0]       restore_link_enable,
  input  logic [9:0]        restore_latency,
  input  logic [7:0]        restore_bound,
  input  logic              settings_restored,
  input  logic              settings_synced,

  output logic              command_issue,
  output logic [2:0]        command_opcode,
  output logic [1:0]        command_lines,
  output logic [11:0]       command_payload,
  input  logic              command_busy,

  input  logic [31:0]       trigger_count,
  input  logic [31:0]       dropped_trigger_count,
  input  logic [31:0]       event_count,
  input  logic [31:0]       hit_word_count,
  input  logic [31:0]       eligible_cycle_count,
  input  logic [31:0]       truncated_hit_count,
  input  logic [2:0][31:0]  expired_count,
  input  logic [11:0][15:0] link_hit_count,
  input  logic [11:0]       link_error_event,
  input  logic [11:0]       link_overflow_event,
  input  logic [11:0]       link_flush_start,
  input  logic [11:0]       flush_error_event,
  input  logic [11:0]       link_aligned_bunch,

  input  logic              trigger_corrected_toggle,
  input  logic              trigger_error_toggle,
  input  logic              trigger_locked_bunch,
  input  logic              queue_empty,
  input  logic              queue_full,
  input  logic              builder_busy,
  input  logic              lanes_running,

  output logic              bist_start,
  input  logic              bist_done,
  input  logic              bist_running,
  input  logic [13:0]       bist_fail
);

  localparam logic [15:0] CHIP_ID         = 16'h4B52;
  localparam logic [15:0] RECEIVE_LATENCY = 16'd24;
  localparam int          COUNTERS        = 7;

  // Name the register addresses
  localparam logic [6:0] ADDRESS_CHIP_ID          = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL          = 7'h01;
  localparam logic [6:0] ADDRESS_LINK_ENABLE      = 7'h02;
  localparam logic [6:0] ADDRESS_TRIGGER_LATENCY  = 7'h03;
  localparam logic [6:0] ADDRESS_FE_LATENCY_BOUND = 7'h04;
  localparam logic [6:0] ADDRESS_MAX_HITS         = 7'h05;
  localparam logic [6:0] ADDRESS_CMD_PAYLOAD      = 7'h06;
  localparam logic [6:0] ADDRESS_CMD_ISSUE        = 7'h07;
  localparam logic [6:0] ADDRESS_STATUS           = 7'h08;
  localparam logic [6:0] ADDRESS_LINK_ALIGNED     = 7'h09;
  localparam logic [6:0] ADDRESS_LINK_ERROR       = 7'h0A;
  localparam logic [6:0] ADDRESS_LINK_OVERFLOW    = 7'h0B;
  localparam logic [6:0] ADDRESS_BIST_FAIL        = 7'h0C;
  localparam logic [6:0] ADDRESS_RECEIVE_LATENCY  = 7'h0D;

  // Accept a request once the settings are restored
  // An access that arrives while the core copies are still being restored
  // from the bunch domain waits, so a write is never overwritten by the
  // restore. The waiting flag is triplicated, since an upset would execute
  // the last word again.
  logic access_waiting;
  logic execute;

  assign execute = access_waiting & settings_restored;

  // Decode the address
  logic address_counter;
  logic [2:0] counter_index;
  logic address_link_hit;
  logic address_valid;
  logic address_writable;
  logic write_access;

  assign address_counter = spi_address[6:4] == 3'b001;
  assign counter_index = spi_address[3:1];
  assign address_link_hit = spi_address[6:4] == 3'b010 && spi_address[3:0] < 4'd12;
  assign address_valid = spi_address <= ADDRESS_RECEIVE_LATENCY || address_counter || address_link_hit;
  assign address_writable = spi_address >= ADDRESS_CONTROL && spi_address <= ADDRESS_CMD_ISSUE
                            || spi_address == ADDRESS_LINK_ERROR
                            || spi_address == ADDRESS_LINK_OVERFLOW;
  assign write_access = execute && spi_write && address_writable;

  logic write_control;
  logic write_link_enable;
  logic write_latency;
  logic write_bound;
  logic write_max_hits;
  logic write_payload;
  logic write_issue;
  logic write_link_error;
  logic write_link_overflow;

  assign write_control = write_access && spi_address == ADDRESS_CONTROL;
  assign write_link_enable = write_access && spi_address == ADDRESS_LINK_ENABLE;
  assign write_latency = write_access && spi_address == ADDRESS_TRIGGER_LATENCY;
  assign write_bound = write_access && spi_address == ADDRESS_FE_LATENCY_BOUND;
  assign write_max_hits = write_access && spi_address == ADDRESS_MAX_HITS;
  // Ignore the command fields while a command waits. The encoder captures them again after a bunch
  // reset, and a write in between would mix two commands.
  assign write_payload = write_access && spi_address == ADDRESS_CMD_PAYLOAD && !command_busy;
  assign write_issue = write_access && spi_address == ADDRESS_CMD_ISSUE && !command_busy;
  assign write_link_error = write_access && spi_address == ADDRESS_LINK_ERROR;
  assign write_link_overflow = write_access && spi_address == ADDRESS_LINK_OVERFLOW;

  assign settings_written = write_link_enable | write_latency | write_bound;

  // Gate the registers below their unit gate
  // Every term is a held level or a compare of two. The status group, its phase counter and the
  // trigger-line synchronizers stay on the trunk. The gates open on any flush start and the flags load
  // only the builder's flush errors, so that no decision of the builder reaches a gate enable.
  logic [8:0] setting_disagree;
  logic [1:0] trigger_change;
  logic       unit_enable;
  logic       clk_unit;

  assign unit_enable = spi_request || access_waiting || (|link_error_event) || (|link_overflow_event) ||
                       (|link_flush_start) || (|trigger_change) || counter_clear || bist_start || command_issue ||
                       settings_restore || (|setting_disagree);

  roc_clock_gate u_unit_gate (
    .clk         (clk_core_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // Keep the settings triplicated
  logic [1:0] control;
  logic [4:0] issue_fields;

  roc_tmr_reg #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_control (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_control),
    .next_value  (spi_write_data[1:0]),
    .value       (control),
    .disagree    (setting_disagree[0])
  );

  assign build_enable = control[0];
  assign output_enable = control[1];

  roc_tmr_reg #(
    .WIDTH       (12),
    .RESET_VALUE (12'hFFF)
  ) u_link_enable (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_link_enable | settings_restore),
    .next_value  (write_link_enable ? spi_write_data[11:0] : restore_link_enable),
    .value       (link_enable_core),
    .disagree    (setting_disagree[1])
  );

  roc_tmr_reg #(
    .WIDTH       (10),
    .RESET_VALUE (10'd200)
  ) u_latency (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_latency | settings_restore),
    .next_value  (write_latency ? spi_write_data[9:0] : restore_latency),
    .value       (latency_core),
    .disagree    (setting_disagree[2])
  );

  roc_tmr_reg #(
    .WIDTH       (8),
    .RESET_VALUE (8'd150)
  ) u_bound (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_bound | settings_restore),
    .next_value  (write_bound ? spi_write_data[7:0] : restore_bound),
    .value       (bound_core),
    .disagree    (setting_disagree[3])
  );

  roc_tmr_reg #(
    .WIDTH       (12),
    .RESET_VALUE (12'd1023)
  ) u_max_hits (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_max_hits),
    .next_value  (spi_write_data[11:0]),
    .value       (max_hits),
    .disagree    (setting_disagree[4])
  );

  roc_tmr_reg #(
    .WIDTH       (12),
    .RESET_VALUE ('0)
  ) u_payload (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_payload),
    .next_value  (spi_write_data[11:0]),
    .value       (command_payload),
    .disagree    (setting_disagree[5])
  );

  roc_tmr_reg #(
    .WIDTH       (5),
    .RESET_VALUE ('0)
  ) u_issue (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (write_issue),
    .next_value  (spi_write_data[4:0]),
    .value       (issue_fields),
    .disagree    (setting_disagree[6])
  );

  assign command_opcode = issue_fields[2:0];
  assign command_lines = issue_fields[4:3];

  // Check the latency rule
  logic [9:0] latency_minimum;
  logic       config_error;

  assign latency_minimum = {2'b00, bound_core} + 10'd26;
  assign config_error = latency_core < latency_minimum || bound_core > 8'd226;

  // Sample the link alignment in every fourth cycle
  // It is read only over SPI, so a sample up to 33 ns old serves as well as a fresh one. The
  // trigger-line reports stay on the root clock, because their increment must meet a clear in
  // the cycle that the requests table gives.
  logic [1:0] status_phase;
  logic       clk_status;

  always_ff @(posedge clk_core_root or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      status_phase <= '0;
    end else begin
      status_phase <= status_phase + 2'd1;
    end
  end

  roc_clock_gate u_status_gate (
    .clk         (clk_core_root),
    .enable      (status_phase == 2'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_status)
  );

  // Synchronize the status levels
  logic [11:0] link_aligned;
  logic        trigger_locked;
  logic [1:0]  trigger_toggle_sync;

  roc_sync #(
    .WIDTH (12)
  ) u_link_aligned_sync (
    .clk      (clk_status),
    .rst_n    (core_rst_n[0]),
    .async_in (link_aligned_bunch),
    .sync_out (link_aligned)
  );

  roc_sync #(
    .WIDTH (3)
  ) u_trigger_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_in ({trigger_locked_bunch, trigger_error_toggle, trigger_corrected_toggle}),
    .sync_out ({trigger_locked, trigger_toggle_sync})
  );

  // Detect trigger-line frame reports
  // A core reset clears the seen copy while a toggle may stand at 1, so changes are taken as seen
  // and not counted until the settings are restored, 16 cycles after the reset ends.
  logic [1:0] trigger_toggle_seen;
  logic [1:0] trigger_report;

  assign trigger_change = trigger_toggle_sync ^ trigger_toggle_seen;
  assign trigger_report = trigger_change & {2{settings_restored}};

  // Gate each register group at the root clock
  logic clk_access;
  logic clk_flags;
  logic clk_trigger_counts;
  logic clk_hold;
  logic access_enable;
  logic flags_enable;
  logic trigger_counts_enable;
  logic hold_enable;
  logic pulses_enable;

  assign access_enable = spi_request | access_waiting;
  assign flags_enable = (|link_error_event) | (|link_overflow_event) | (|link_flush_start) | write_link_error |
                        write_link_overflow;
  assign trigger_counts_enable = (|trigger_change) | counter_clear;
  assign hold_enable = execute && !spi_write && address_counter && !spi_address[0] && counter_index != 3'd7;
  assign pulses_enable = execute | counter_clear | bist_start | command_issue;

  roc_clock_gate u_access_gate (
    .clk         (clk_unit),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_access)
  );

  roc_clock_gate u_flags_gate (
    .clk         (clk_unit),
    .enable      (flags_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_flags)
  );

  roc_clock_gate u_trigger_counts_gate (
    .clk         (clk_unit),
    .enable      (trigger_counts_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_trigger_counts)
  );

  roc_clock_gate u_hold_gate (
    .clk         (clk_unit),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  // Sum the expired-hit counters at the request
  // The 32-bit sum of three counters is split into two 16-bit sums taken in
  // the request cycle, and the carry is added in the execute cycle, so that
  // no path carries a 32-bit three-input add.
  logic [17:0] expired_low;
  logic [15:0] expired_high;
  logic [31:0] expired_total;

  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_access_waiting (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (access_enable),
    .next_value  (spi_request | (access_waiting & ~settings_restored)),
    .value       (access_waiting),
    .disagree    (setting_disagree[7])
  );

  always_ff @(posedge clk_access or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      expired_low  <= '0;
      expired_high <= '0;
    end else if (spi_request) begin
      expired_low  <= 18'(expired_count[0][15:0]) + 18'(expired_count[1][15:0]) + 18'(expired_count[2][15:0]);
      expired_high <= expired_count[0][31:16] + expired_count[1][31:16] + expired_count[2][31:16];
    end
  end

  assign expired_total = {expired_high + 16'(expired_low[17:16]), expired_low[15:0]};

  // Select the counter of a counter address
  logic [31:0] counter_value [COUNTERS];
  logic [31:0] counter_selected;

  assign counter_value[0] = trigger_count;
  assign counter_value[1] = dropped_trigger_count;
  assign counter_value[2] = event_count;
  assign counter_value[3] = hit_word_count;
  assign counter_value[4] = eligible_cycle_count;
  assign counter_value[5] = expired_total;
  assign counter_value[6] = truncated_hit_count;

  assign counter_selected = counter_index < 3'(COUNTERS) ? counter_value[counter_index] : 32'd0;

  // Hold the high half at a low-half read
  logic [15:0] counter_hold;

  always_ff @(posedge clk_hold or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      counter_hold <= '0;
    end else begin
      counter_hold <= counter_selected[31:16];
    end
  end

  // Count trigger-line reports
  logic [15:0] corrected_count;
  logic [15:0] error_count;

  always_ff @(posedge clk_trigger_counts or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      trigger_toggle_seen <= '0;
      corrected_count     <= '0;
      error_count         <= '0;
    end else begin
      trigger_toggle_seen <= trigger_toggle_sync;
      if (counter_clear) begin
        corrected_count <= '0;
        error_count     <= '0;
      end else begin
        corrected_count <= corrected_count + 16'(trigger_report[0]);
        error_count     <= error_count + 16'(trigger_report[1]);
      end
    end
  end

  // Keep the sticky link flags
  // A flag set by hardware in the cycle of a clearing write stays set. A hit
  // dropped at a full FIFO sets both flags, and a flush during an event sets
  // the error flag, as each does in the trailer.
  logic [11:0] link_error_flags;
  logic [11:0] link_overflow_flags;
  logic [11:0] link_error_clear;
  logic [11:0] link_overflow_clear;

  assign link_error_clear = write_link_error ? spi_write_data[11:0] : 12'd0;
  assign link_overflow_clear = write_link_overflow ? spi_write_data[11:0] : 12'd0;

  always_ff @(posedge clk_flags or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      link_error_flags    <= '0;
      link_overflow_flags <= '0;
    end else begin
      link_error_flags    <= (link_error_flags & ~link_error_clear) | link_error_event | link_overflow_event |
                             flush_error_event;
      link_overflow_flags <= (link_overflow_flags & ~link_overflow_clear) | link_overflow_event;
    end
  end

  // Select the read data
  logic [15:0] status;
  logic [15:0] read_data;

  assign status = {6'd0, settings_synced, bist_running, |bist_fail, bist_done, lanes_running, builder_busy,
                   queue_full, queue_empty, trigger_locked, config_error};

  always_comb begin
    read_data = '0;
    if (address_counter) begin
      if (counter_index == 3'd7) begin
        read_data = spi_address[0] ? error_count : corrected_count;
      end else if (spi_address[0]) begin
        read_data = counter_hold;
      end else begin
        read_data = counter_selected[15:0];
      end
    end else if (address_link_hit) begin
      read_data = link_hit_count[spi_address[3:0]];
    end else begin
      case (spi_address)
        ADDRESS_CHIP_ID:          read_data = CHIP_ID;
        ADDRESS_CONTROL:          read_data = {14'd0, control};
        ADDRESS_LINK_ENABLE:      read_data = {4'd0, link_enable_core};
        ADDRESS_TRIGGER_LATENCY:  read_data = {6'd0, latency_core};
        ADDRESS_FE_LATENCY_BOUND: read_data = {8'd0, bound_core};
        ADDRESS_MAX_HITS:         read_data = {4'd0, max_hits};
        ADDRESS_CMD_PAYLOAD:      read_data = {4'd0, command_payload};
        ADDRESS_CMD_ISSUE:        read_data = {command_busy, 10'd0, issue_fields};
        ADDRESS_STATUS:           read_data = status;
        ADDRESS_LINK_ALIGNED:     read_data = {4'd0, link_aligned};
        ADDRESS_LINK_ERROR:       read_data = {4'd0, link_error_flags};
        ADDRESS_LINK_OVERFLOW:    read_data = {4'd0, link_overflow_flags};
        ADDRESS_BIST_FAIL:        read_data = {2'd0, bist_fail};
        ADDRESS_RECEIVE_LATENCY:  read_data = RECEIVE_LATENCY;
        default:                  read_data = '0;
      endcase
    end
  end

  // Build the response word
  logic        bad_address;
  logic        read_only;
  logic [15:0] response_data;

  assign bad_address = !address_valid;
  assign read_only = spi_write && address_valid && !address_writable;
  assign response_data = spi_write ? spi_write_data : (address_valid ? read_data : 16'd0);

  always_ff @(posedge clk_access or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      spi_response <= 32'h4000_0000;
    end else if (execute) begin
      spi_response <= {1'b1, 1'b0, bad_address, read_only, 5'd0, spi_address, response_data};
    end
  end

  // Issue the command pulses
  // They are triplicated, since an upset pulse would clear the counters, start a BIST run or send
  // the held command again.
  logic issue_valid;

  assign issue_valid = spi_write_data[4:3] != 2'b00 && spi_write_data[2:0] >= 3'd3;

  roc_tmr_reg #(
    .WIDTH       (3),
    .RESET_VALUE ('0)
  ) u_pulses (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (pulses_enable),
    .next_value  ({write_control && spi_write_data[2], write_control && spi_write_data[3],
                   write_issue && issue_valid}),
    .value       ({counter_clear, bist_start, command_issue}),
    .disagree    (setting_disagree[8])
  );

  // Keep every gate below the unit gate closed while it is closed
  assert property (@(posedge clk_core_root)
                   !core_rst_n[0] || unit_enable
                   || !(access_enable || flags_enable || trigger_counts_enable || hold_enable || pulses_enable
                        || write_control || settings_written || write_max_hits || write_payload || write_issue));

  // Take a flush error only with its flush start, which opens the flags
  assert property (@(posedge clk_core_root)
                   !core_rst_n[0] || (flush_error_event & ~link_flush_start) == 12'd0);

endmodule
