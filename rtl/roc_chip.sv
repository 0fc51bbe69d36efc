// Chip top with pad ring
module roc_chip (
  input  logic [23:0] link_data,
  input  logic        bunch_clk,
  input  logic        trig_in,
  input  logic        core_clk,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        core_rst_n,
  input  logic        bunch_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic [3:0]  scan_in,
  output logic [1:0]  cmd_out,
  output logic [3:0]  lane_data,
  output logic        lane_clk,
  output logic        spi_miso,
  output logic [3:0]  scan_out
);

  logic [23:0] core_link_data;
  logic        core_bunch_clk;
  logic        core_trig_in;
  logic        core_core_clk;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_core_rst_n;
  logic        core_bunch_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_bist_mode;
  logic [3:0]  core_scan_in;
  logic [1:0]  core_cmd_out;
  logic [3:0]  core_lane_data;
  logic        core_lane_clk;
  logic        core_spi_miso;
  logic [3:0]  core_scan_out;

  // Link inputs
  for (genvar i = 0; i < 24; i++) begin : g_link_data
    sg13g2_IOPadIn u_pad (
      .pad (link_data[i]),
      .p2c (core_link_data[i])
    );
  end

  // Bunch clock and trigger
  sg13g2_IOPadIn u_pad_bunch_clk (
    .pad (bunch_clk),
    .p2c (core_bunch_clk)
  );

  sg13g2_IOPadIn u_pad_trig_in (
    .pad (trig_in),
    .p2c (core_trig_in)
  );

  // Core clock, resets and SPI
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_core_clk)
  );

  sg13g2_IOPadIn u_pad_core_rst_n (
    .pad (core_rst_n),
    .p2c (core_core_rst_n)
  );

  sg13g2_IOPadIn u_pad_bunch_rst_n (
    .pad (bunch_rst_n),
    .p2c (core_bunch_rst_n)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .c2p (core_spi_miso),
    .pad (spi_miso)
  );

  // Test control and scan
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadIn u_pad_bist_mode (
    .pad (bist_mode),
    .p2c (core_bist_mode)
  );

  // Keep the scan inputs, which drive nothing until the chains are stitched
  for (genvar i = 0; i < 4; i++) begin : g_scan_in
    (* keep *)
    sg13g2_IOPadIn u_pad (
      .pad (scan_in[i]),
      .p2c (core_scan_in[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_scan_out
    sg13g2_IOPadOut4mA u_pad (
      .c2p (core_scan_out[i]),
      .pad (scan_out[i])
    );
  end

  // Command outputs
  for (genvar i = 0; i < 2; i++) begin : g_cmd_out
    sg13g2_IOPadOut16mA u_pad (
      .c2p (core_cmd_out[i]),
      .pad (cmd_out[i])
    );
  end

  // Lanes and forwarded clock, one pad type so that all five paths match
  for (genvar i = 0; i < 4; i++) begin : g_lane_data
    sg13g2_IOPadOut30mA u_pad (
      .c2p (core_lane_data[i]),
      .pad (lane_data[i])
    );
  end

  sg13g2_IOPadOut30mA u_pad_lane_clk (
    .c2p (core_lane_clk),
    .pad (lane_clk)
  );

  // Supply pads
  for (genvar i = 0; i < 6; i++) begin : g_core_supply
    (* keep *)
    sg13g2_IOPadVdd u_vdd ();

    (* keep *)
    sg13g2_IOPadVss u_vss ();
  end

  for (genvar i = 0; i < 2; i++) begin : g_io_supply
    (* keep *)
    sg13g2_IOPadIOVdd u_iovdd ();

    (* keep *)
    sg13g2_IOPadIOVss u_iovss ();
  end

  roc_core u_core (
    .link_data   (core_link_data),
    .bunch_clk   (core_bunch_clk),
    .trig_in     (core_trig_in),
    .core_clk    (core_core_clk),
    .spi_sclk    (core_spi_sclk),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .core_rst_n  (core_core_rst_n),
    .bunch_rst_n (core_bunch_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .bist_mode   (core_bist_mode),
    .scan_in     (core_scan_in),
    .cmd_out     (core_cmd_out),
    .lane_data   (core_lane_data),
    .lane_clk    (core_lane_clk),
    .spi_miso    (core_spi_miso),
    .scan_out    (core_scan_out)
  );

endmodule
