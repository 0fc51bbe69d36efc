# Timing repair after the clock trees

source $::env(FLOW_SCRIPTS)/clock_roots.tcl

# Read the constraints again, now against the built trees. The lane window
# was cut before the tree, so its exception goes first.
set ::clock_tree_built 1
unset_path_exceptions -to [get_ports {lane_data[*]}]
source $::env(ROC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the trees before repair
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report what is left
report_tns
report_wns
report_worst_slack -min
