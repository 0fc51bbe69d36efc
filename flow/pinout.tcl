# Pad order of roc_chip

# Name signal pads by their chip port and supply pads by instance, from bottom
# to top on the west and east sides and from west to east on the others
set pad_order(west) {
  g_core_supply[0].u_vdd g_core_supply[0].u_vss
  cmd_out[0]
  g_io_supply[0].u_iovdd g_io_supply[0].u_iovss
  link_data[11] link_data[10] link_data[9] link_data[8]
  trig_in bunch_clk
  link_data[7] link_data[6] link_data[5] link_data[4]
  g_core_supply[1].u_vdd g_core_supply[1].u_vss
  link_data[3] link_data[2] link_data[1] link_data[0]
}

set pad_order(south) {
  g_core_supply[2].u_vdd g_core_supply[2].u_vss
  cmd_out[1]
  link_data[23] link_data[22] link_data[21] link_data[20]
  link_data[19] link_data[18] link_data[17] link_data[16]
  link_data[15] link_data[14] link_data[13] link_data[12]
}

set pad_order(east) {
  g_core_supply[3].u_vdd g_core_supply[3].u_vss
  g_io_supply[1].u_iovdd
  lane_data[0] lane_data[1] lane_clk lane_data[2] lane_data[3]
  g_io_supply[1].u_iovss
  g_core_supply[4].u_vdd g_core_supply[4].u_vss
}

set pad_order(north) {
  g_core_supply[5].u_vdd g_core_supply[5].u_vss
  scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  test_mode scan_en core_rst_n bunch_rst_n bist_mode
  spi_sclk core_clk spi_cs_n spi_mosi spi_miso
  scan_out[0] scan_out[1] scan_out[2] scan_out[3]
}
