// Memory BIST sequencer
module roc_bist_controller (
  input  logic        clk_core_root,
  input  logic [2:0]  core_rst_n,
  input  logic        scan_en,
  input  logic        bist_mode_core,
  input  logic        bist_start,

  output logic        bist_enable,
  output logic        bist_clear,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic        bist_data,
  input  logic [13:0] collar_fail,

  output logic        bist_running,
  output logic        bist_done,
  output logic [13:0] bist_fail
);

  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [8:0] DRAIN_CYCLES = 9'd7;

  // Name one state per March C- element
  typedef enum logic [3:0] {
    IDLE          = 4'd0,
    CLEAR         = 4'd1,
    SETTLE        = 4'd2,
    WRITE_0_UP    = 4'd3,
    READ_0_UP     = 4'd4,
    READ_1_UP     = 4'd5,
    READ_0_DOWN   = 4'd6,
    READ_1_DOWN   = 4'd7,
    READ_0_LAST   = 4'd8,
    POST          = 4'd9,
    DISABLE       = 4'd10,
    DRAIN         = 4'd11,
    DONE          = 4'd12,
    ABORT         = 4'd13,
    ABORT_DISABLE = 4'd14
  } bist_state_t;

  // Take the mode pin from the core domain's synchronizer
  logic mode;

  assign mode = bist_mode_core;

  // Decode the current element
  logic [3:0] state;
  logic [8:0] address;
  logic       phase;
  logic       march;
  logic       paired;
  logic       element_end;

  assign march = state >= WRITE_0_UP && state <= READ_0_LAST;
  assign paired = state >= READ_0_UP && state <= READ_1_DOWN;
  assign element_end = (paired ? phase : 1'b1)
                       && (state == READ_0_DOWN || state == READ_1_DOWN ? address == 9'd0 : address == LAST_ADDRESS);

  // Gate the sequencer while it is idle
  logic [2:0] sequencer_disagree;
  logic       active;
  logic       command_held;
  logic       unit_enable;
  logic       clk_unit;

  assign active      = state != IDLE && state != DONE;
  assign unit_enable = active || bist_start || (|sequencer_disagree) || command_held;

  roc_clock_gate u_unit_gate (
    .clk         (clk_core_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_unit)
  );

  // Step the state, address and phase
  logic [3:0] state_next;
  logic [8:0] address_next;
  logic       phase_next;

  always_comb begin
    state_next = state;
    address_next = address;
    phase_next = 1'b0;
    case (state)
      IDLE, DONE: begin
        if (bist_start && mode) begin
          state_next = CLEAR;
          address_next = '0;
        end
      end
      CLEAR: state_next = SETTLE;
      SETTLE: state_next = WRITE_0_UP;
      POST: state_next = DISABLE;
      DISABLE: begin
        state_next = DRAIN;
        address_next = '0;
      end
      DRAIN: begin
        address_next = address + 9'd1;
        if (address == DRAIN_CYCLES) begin
          state_next = DONE;
        end
      end
      ABORT: state_next = ABORT_DISABLE;
      ABORT_DISABLE: state_next = IDLE;
      default: begin
        phase_next = paired & ~phase;
        if (!(paired && !phase)) begin
          address_next = state == READ_0_DOWN || state == READ_1_DOWN ? address - 9'd1 : address + 9'd1;
        end
        if (element_end) begin
          state_next = state + 4'd1;
          address_next = state == READ_1_UP || state == READ_0_DOWN ? LAST_ADDRESS : 9'd0;
        end
      end
    endcase
    if (!mode && state != IDLE && state != DONE && state != ABORT && state != ABORT_DISABLE) begin
      state_next = ABORT;
      phase_next = 1'b0;
    end
  end

  roc_tmr_reg #(
    .WIDTH       (4),
    .RESET_VALUE (IDLE)
  ) u_state (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (state_next != state),
    .next_value  (state_next),
    .value       (state),
    .disagree    (sequencer_disagree[0])
  );

  roc_tmr_reg #(
    .WIDTH       (9),
    .RESET_VALUE ('0)
  ) u_address (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (address_next != address),
    .next_value  (address_next),
    .value       (address),
    .disagree    (sequencer_disagree[1])
  );

  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_phase (
    .clk         (clk_unit),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (phase_next != phase),
    .next_value  (phase_next),
    .value       (phase),
    .disagree    (sequencer_disagree[2])
  );

  // Form the command of this cycle
  logic command_enable;
  logic command_write;
  logic command_data;

  assign command_enable = state >= CLEAR && state <= POST || state == ABORT;
  assign command_write = state == WRITE_0_UP || paired && phase;

  always_comb begin
    case (state)
      READ_0_UP, READ_0_DOWN: command_data = phase;
      READ_1_UP, READ_1_DOWN: command_data = ~phase;
      default:                command_data = 1'b0;
    endcase
  end

  // Register the command for the collars
  // BIST_EN changes only in CLEAR and DISABLE, which carry no access, so the
  // collars see it change with MEN and BIST_MEN low on both sides. Outside a
  // run the command is all zeros, and a command flop found set then is cleared
  // at the next edge, so that an upset cannot hold every SRAM in BIST.
  logic clk_command;

  assign command_held = bist_enable || bist_clear || bist_valid || bist_write || bist_data || (|bist_address);

  roc_clock_gate u_command_gate (
    .clk         (clk_unit),
    .enable      (active | (|sequencer_disagree) | command_held),
    .test_enable (scan_en),
    .gated_clk   (clk_command)
  );

  always_ff @(posedge clk_command or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      bist_enable  <= 1'b0;
      bist_clear   <= 1'b0;
      bist_valid   <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= '0;
      bist_data    <= 1'b0;
    end else begin
      bist_enable  <= command_enable;
      bist_clear   <= state == CLEAR;
      bist_valid   <= march;
      bist_write   <= command_write;
      bist_address <= march ? address : 9'd0;
      bist_data    <= command_data;
    end
  end

  // Report the result
  assign bist_running = active;
  assign bist_done = state == DONE;
  assign bist_fail = collar_fail;

  // Check that BIST_EN changes only between idle cycles
  assert property (@(posedge clk_core_root) command_enable == bist_enable || !bist_valid && !march);

  // Keep every gate below the unit gate closed while it is closed
  assert property (@(posedge clk_core_root)
                   !core_rst_n[0] || unit_enable
                   || !(state_next != state || address_next != address || phase_next != phase));

endmodule
