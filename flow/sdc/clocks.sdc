# Functional clocks

# Core clock, 120 MHz
create_clock -name clk_core -period 8.3333 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Bunch clock, 40 MHz
create_clock -name clk_bunch -period 25.0 [get_ports bunch_clk]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bunch]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bunch]

# SPI clock, 10 MHz
create_clock -name clk_spi -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_spi]

# Lane clock, forwarded from the bunch clock through the select pin of its
# output mux. Trace it through combinational arcs only, or the timer takes the
# register that feeds the mux for part of the clock path.
create_generated_clock -name clk_lane -source [get_ports bunch_clk] -master_clock clk_bunch -combinational [get_ports lane_clk]
set_clock_uncertainty -setup 0.75 [get_clocks clk_lane]
set_clock_uncertainty -hold 0.05 [get_clocks clk_lane]
