// Bunch-domain settings and their transfer
module roc_bunch_settings (
  input  logic        clk_core_root,
  input  logic [2:0]  core_rst_n,
  input  logic        clk_bunch_root,
  input  logic [2:0]  bunch_rst_n,
  input  logic        scan_en,

  input  logic [11:0] link_enable_core,
  input  logic [9:0]  latency_core,
  input  logic [7:0]  bound_core,
  input  logic        settings_written,
  output logic        settings_restore,
  output logic [11:0] restore_link_enable,
  output logic [9:0]  restore_latency,
  output logic [7:0]  restore_bound,
  output logic        settings_restored,
  output logic        settings_synced,

  output logic [11:0] link_enable_bunch,
  output logic [9:0]  latency_bunch,
  output logic        settings_valid_bunch
);

  localparam int SETTINGS_WIDTH = 30;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_DEFAULT = {12'hFFF, 10'd200, 8'd150};

  // Name the core-side transfer states
  typedef enum logic [2:0] {
    START_0 = 3'd0,
    START_1 = 3'd1,
    START_2 = 3'd2,
    IDLE    = 3'd3,
    SEND    = 3'd4,
    RELEASE = 3'd5
  } transfer_state_t;

  // Synchronize the bunch side's acknowledge and valid level
  logic acknowledge_bunch;
  logic acknowledge_sync;
  logic valid_sync;

  roc_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_in ({settings_valid_bunch, acknowledge_bunch}),
    .sync_out ({valid_sync, acknowledge_sync})
  );

  // Step the core-side transfer
  // The start states let the synchronizers settle and wait for the bunch
  // side to drop an acknowledge left from before the reset, so that the
  // bunch copies are static when the core copies are restored from them.
  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        pending;
  logic        request;
  logic        start_send;

  always_comb begin
    state_next = state;
    case (state)
      START_0: state_next = START_1;
      START_1: state_next = START_2;
      START_2: state_next = acknowledge_sync ? START_2 : IDLE;
      IDLE:    state_next = start_send ? SEND : IDLE;
      SEND:    state_next = acknowledge_sync ? RELEASE : SEND;
      RELEASE: state_next = acknowledge_sync ? RELEASE : IDLE;
      default: state_next = START_0;
    endcase
  end

  assign start_send = pending | ~valid_sync;
  assign settings_restore = state == START_2 && !acknowledge_sync && valid_sync;
  assign settings_restored = state == IDLE || state == SEND || state == RELEASE;
  assign settings_synced = settings_restored & valid_sync;

  roc_tmr_reg #(
    .WIDTH       (3),
    .RESET_VALUE (START_0)
  ) u_state (
    .clk         (clk_core_root),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (state_next != state),
    .next_value  (state_next),
    .value       (state),
    .disagree    ()
  );

  // Remember a write that arrives during a transfer
  logic pending_next;

  assign pending_next = settings_written | (pending & ~(state == IDLE));

  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pending (
    .clk         (clk_core_root),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (pending_next != pending),
    .next_value  (pending_next),
    .value       (pending),
    .disagree    ()
  );

  // Drive the request level from its own register
  logic request_next;

  assign request_next = state_next == SEND;

  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request (
    .clk         (clk_core_root),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .update      (request_next != request),
    .next_value  (request_next),
    .value       (request),
    .disagree    ()
  );

  // Hold the settings word while it crosses
  logic                      clk_snapshot;
  logic                      snapshot_load;
  logic [SETTINGS_WIDTH-1:0] snapshot;

  assign snapshot_load = state == IDLE && start_send;

  roc_clock_gate u_snapshot_gate (
    .clk         (clk_core_root),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot or negedge core_rst_n[0]) begin
    if (!core_rst_n[0]) begin
      snapshot <= SETTINGS_DEFAULT;
    end else begin
      snapshot <= {link_enable_core, latency_core, bound_core};
    end
  end

  // Synchronize the request into the bunch domain
  logic request_sync;

  roc_sync u_bunch_sync (
    .clk      (clk_bunch_root),
    .rst_n    (bunch_rst_n[0]),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Load the bunch copies on a new request
  logic                      load;
  logic [SETTINGS_WIDTH-1:0] settings_bunch;

  assign load = request_sync & ~acknowledge_bunch;

  roc_tmr_reg #(
    .WIDTH       (SETTINGS_WIDTH),
    .RESET_VALUE (SETTINGS_DEFAULT)
  ) u_settings (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (load),
    .next_value  (snapshot),
    .value       (settings_bunch),
    .disagree    ()
  );

  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (request_sync != acknowledge_bunch),
    .next_value  (request_sync),
    .value       (acknowledge_bunch),
    .disagree    ()
  );

  roc_tmr_reg #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_valid (
    .clk         (clk_bunch_root),
    .rst_n       (bunch_rst_n),
    .test_enable (scan_en),
    .update      (load & ~settings_valid_bunch),
    .next_value  (1'b1),
    .value       (settings_valid_bunch),
    .disagree    ()
  );

  assign link_enable_bunch = settings_bunch[29:18];
  assign latency_bunch = settings_bunch[17:8];

  // Restore the core copies from the bunch copies
  assign restore_link_enable = settings_bunch[29:18];
  assign restore_latency = settings_bunch[17:8];
  assign restore_bound = settings_bunch[7:0];

endmodule
