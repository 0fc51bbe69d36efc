# Functional mode
source flow/sdc/clocks.sdc
source flow/sdc/derate.sdc
source flow/sdc/board.sdc

# Hold test off
set_case_analysis 0 [get_ports test_mode]

source flow/sdc/ports.sdc
source flow/sdc/crossings.sdc

set core_reset_clock clk_core
set bunch_reset_clock clk_bunch
source flow/sdc/resets.sdc

# Scan enable is static outside shift. Time it from the bunch clock, which
# shifts the chains, and bound it to one bunch period so that the tester's
# change reaches every scan flop and clock gate before capture.
set_input_delay 0.0 -clock clk_bunch [get_ports scan_en]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports scan_en]
# A static input has no hold relation.
set_false_path -hold -from [get_ports scan_en]

# BIST select is low in this mode but is left free, because it reaches only
# its synchronizers, three in each domain. Bound it to one bunch period as an
# asynchronous input, so that the crossing check sees each first stage.
set_input_delay 0.0 -clock clk_bunch [get_ports bist_mode]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports bist_mode]
# An asynchronous input has no hold relation.
set_false_path -hold -from [get_ports bist_mode]

set scan_clock clk_bunch
source flow/sdc/scan.sdc
