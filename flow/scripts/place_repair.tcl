# Setup repair at placement

# Repair long placed wires and logic against the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_passes 10

# Legalize the repair buffers inside their fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report what is left
report_tns
report_wns
