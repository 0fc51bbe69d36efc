// Chip that answers nothing
module roc_chip (link_data, bunch_clk, trig_in, core_clk, spi_sclk, spi_cs_n, spi_mosi, core_rst_n, bunch_rst_n,
                 test_mode, scan_en, bist_mode, scan_in, cmd_out, lane_data, lane_clk, spi_miso, scan_out);
  input [23:0] link_data;
  input bunch_clk;
  input trig_in;
  input core_clk;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  input core_rst_n;
  input bunch_rst_n;
  input test_mode;
  input scan_en;
  input bist_mode;
  input [3:0] scan_in;
  output [1:0] cmd_out;
  output [3:0] lane_data;
  output lane_clk;
  output spi_miso;
  output [3:0] scan_out;
  assign cmd_out = 2'b00;
  assign lane_data = 4'b0000;
  assign lane_clk = 1'b0;
  assign spi_miso = 1'b0;
  assign scan_out = 4'b0000;
endmodule
