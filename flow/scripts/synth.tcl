# Synthesis with clock gate inference
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep each synchronizer whole, so that the three reset synchronizers of a
# domain do not merge and the placer can hold the copies of a voted crossing apart
setattr -mod -set keep_hierarchy 1 roc_reset_sync* roc_sync*

# Map coarse logic and flatten all but the triplicated copies and the
# synchronizers
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$extra_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map

# Drop formal and print cells
chformal -remove
delete t:\$print

# Name each register after its output
yosys rename -wire
opt -purge

# Infer clock gates on enable groups of three flops or more. The test enable
# is tied low here and moved to the scan enable net at scan replacement.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 3

# Map latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write the netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
