# Reset pads

# Time each pad from the clock of its domain ($core_reset_clock and
# $bunch_reset_clock, set by the mode).
set_input_delay 0.0 -clock $core_reset_clock [get_ports core_rst_n]
set_input_delay 0.0 -clock $bunch_reset_clock [get_ports bunch_rst_n]

# The pads are asserted asynchronously and released through the reset
# synchronizers; bound the assertion to one bunch period.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {core_rst_n bunch_rst_n}]
# Release is timed inside the chip, so there is no hold relation at the pad.
set_false_path -hold -from [get_ports {core_rst_n bunch_rst_n}]
