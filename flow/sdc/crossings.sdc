# Clock-domain crossings

# Bunch to core (link FIFO write pointers, pending-event queue): 8 ns, inside
# one core period, so that the bits of a Gray pointer reach the synchronizer
# together.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_bunch] -to [get_clocks clk_core]
# The synchronizer resolves the crossing, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_bunch] -to [get_clocks clk_core]

# Core to bunch (FIFO read pointers, shadow configuration, output crossing):
# 8 ns, as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bunch]
# The synchronizer resolves the crossing, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bunch]

# SPI to core (finished word and its request): 8 ns, as above; the word is
# held until the synchronized request is seen.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# The synchronizer resolves the crossing, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# Core to SPI (read data and acknowledge): 8 ns, as above.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
# The synchronizer resolves the crossing, so there is no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]

# Response word to spi_miso: bit 31 leaves the core-domain response register
# straight for the pad while spi_cs_n is low and before the first falling
# edge. The word is loaded at least 500 ns before the frame that shifts it
# out, so the bound is the time from spi_cs_n falling to the master's first
# sampling edge (50 ns), of which the board takes the 40 ns output delay.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_ports spi_miso]
