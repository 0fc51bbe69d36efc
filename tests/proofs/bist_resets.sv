// BIST controller behind the chip's clock and reset selection

// The mode pins are static, so each proof takes them as parameters.
module proof_bist_resets #(
  parameter bit TEST_MODE = 1'b0,
  parameter bit SCAN_EN   = 1'b0,
  parameter bit BIST_MODE = 1'b0
) (
  input  logic        core_clk,
  input  logic        bunch_clk,
  input  logic        core_rst_pad_n,
  input  logic        bunch_rst_pad_n,
  input  logic        bist_start,
  input  logic [13:0] collar_fail,
  output logic        bist_enable,
  output logic        bist_clear,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [8:0]  bist_address,
  output logic        bist_data,
  output logic        bist_running,
  output logic        bist_done,
  output logic [13:0] bist_fail
);

  logic       clk_core_root;
  logic [2:0] core_rst_n;

  roc_clocks_resets u_clocks (
    .core_clk        (core_clk),
    .bunch_clk       (bunch_clk),
    .spi_sclk        (1'b0),
    .core_rst_pad_n  (core_rst_pad_n),
    .bunch_rst_pad_n (bunch_rst_pad_n),
    .spi_cs_n        (1'b1),
    .test_mode       (TEST_MODE),
    .clk_core_root   (clk_core_root),
    .clk_bunch_root  (),
    .clk_spi_root    (),
    .core_rst_n      (core_rst_n),
    .bunch_rst_n     (),
    .spi_frame_rst_n ()
  );

  // Synchronize the mode pin as the core does
  logic bist_core;

  roc_sync_vote #(
    .WIDTH (1)
  ) u_bist_core_sync (
    .clk      (clk_core_root),
    .rst_n    (core_rst_n[0]),
    .async_a  (BIST_MODE),
    .async_b  (BIST_MODE),
    .async_c  (BIST_MODE),
    .sync_out (bist_core)
  );

  roc_bist_controller u_bist (
    .clk_core_root  (clk_core_root),
    .core_rst_n     (core_rst_n),
    .scan_en        (SCAN_EN),
    .bist_mode_core (bist_core),
    .bist_start     (bist_start),
    .bist_enable    (bist_enable),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .collar_fail    (collar_fail),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule
