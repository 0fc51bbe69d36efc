# Constraints of one mode, written flat for the hand-off
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_DIR)/roc_chip_$::env(HANDOFF_MODE).sdc
