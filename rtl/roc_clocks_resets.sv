// Clocks and resets
module roc_clocks_resets (
  input  logic       core_clk,
  input  logic       bunch_clk,
  input  logic       spi_sclk,
  input  logic       core_rst_pad_n,
  input  logic       bunch_rst_pad_n,
  input  logic       spi_cs_n,
  input  logic       test_mode,
  output logic       clk_core_root,
  output logic       clk_bunch_root,
  output logic       clk_spi_root,
  output logic [2:0] core_rst_n,
  output logic [2:0] bunch_rst_n,
  output logic       spi_frame_rst_n
);

  // Select the test clock at the core and SPI roots
  roc_clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (bunch_clk),
    .test_mode      (test_mode),
    .clk            (clk_core_root)
  );

  roc_clock_mux u_spi_clock_mux (
    .functional_clk (spi_sclk),
    .test_clk       (bunch_clk),
    .test_mode      (test_mode),
    .clk            (clk_spi_root)
  );

  assign clk_bunch_root = bunch_clk;

  // Synchronize one reset per triplicated copy
  for (genvar copy = 0; copy < 3; copy++) begin : g_reset
    roc_reset_sync u_core_reset (
      .clk       (clk_core_root),
      .pad_rst_n (core_rst_pad_n),
      .test_mode (test_mode),
      .rst_n     (core_rst_n[copy])
    );

    roc_reset_sync u_bunch_reset (
      .clk       (clk_bunch_root),
      .pad_rst_n (bunch_rst_pad_n),
      .test_mode (test_mode),
      .rst_n     (bunch_rst_n[copy])
    );
  end

  // Derive the SPI frame reset from chip select
  logic frame_active;

  assign frame_active = ~spi_cs_n;

  roc_test_mux u_frame_reset_mux (
    .functional_in (frame_active),
    .test_in       (core_rst_pad_n),
    .test_mode     (test_mode),
    .out           (spi_frame_rst_n)
  );

endmodule
