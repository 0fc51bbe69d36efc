# Implementation constraints
source flow/sdc/clocks.sdc
source flow/sdc/derate.sdc
source flow/sdc/board.sdc

# Hold test off. The scan paths are timed in the functional clocks here, so
# they get hold repair; shift itself is timed in its own mode.
set_case_analysis 0 [get_ports test_mode]

source flow/sdc/ports.sdc
source flow/sdc/crossings.sdc

set core_reset_clock clk_core
set bunch_reset_clock clk_bunch
source flow/sdc/resets.sdc

# Time the scan ports on the bunch clock, which is stricter than shift
set scan_clock clk_bunch
source flow/sdc/scan.sdc

# Scan enable and BIST select are static here. Time them from the bunch
# clock and bound them to one bunch period, so that a change reaches every
# scan flop, clock gate and BIST collar.
set_input_delay 0.0 -clock clk_bunch [get_ports {scan_en bist_mode}]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {scan_en bist_mode}]
# Static inputs have no hold relation.
set_false_path -hold -from [get_ports {scan_en bist_mode}]
