# Board loads and input edges
set_load 3.0 [get_ports {lane_data[*] lane_clk}]
set_load 10.0 [get_ports {cmd_out[*] spi_miso scan_out[*]}]
set_input_transition 0.5 [all_inputs]
