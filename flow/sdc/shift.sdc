# Scan shift, 20 MHz on the bunch clock pad
create_clock -name clk_shift -period 50.0 [get_ports bunch_clk]
set_clock_uncertainty -setup 1.5 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]

source flow/sdc/derate.sdc
source flow/sdc/board.sdc

# Select the test clocks and the scan path
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

set scan_clock clk_shift
source flow/sdc/scan.sdc

set core_reset_clock clk_shift
set bunch_reset_clock clk_shift
source flow/sdc/resets.sdc

# The tester holds the functional inputs and ignores the functional outputs
# while it shifts; time them on the shift clock with the scan ports' budget.
set_input_delay -clock clk_shift -max $scan_budget [get_ports {link_data[*] trig_in spi_mosi spi_cs_n}]
set_input_delay -clock clk_shift -min 0.0 [get_ports {link_data[*] trig_in spi_mosi spi_cs_n}]
set_output_delay -clock clk_shift -max $scan_budget [get_ports {cmd_out[*] lane_data[*] lane_clk spi_miso}]
set_output_delay -clock clk_shift -min 0.0 [get_ports {cmd_out[*] lane_data[*] lane_clk spi_miso}]
