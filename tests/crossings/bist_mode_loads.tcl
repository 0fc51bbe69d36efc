# Loads of the bist_mode pad in roc_core
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set report $::env(LOADS_REPORT)

# Read the RTL with the kit cells and macros as black boxes
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
yosys read_slang {*}[lsort [glob rtl/*.sv]] --top roc_core
yosys hierarchy -top roc_core
yosys proc
yosys flatten
yosys chformal -remove

# Name the storage cells: flops, latches, clock gate latches and SRAMs
yosys select -set storage {t:$*dff*} {t:$*dlatch*} {t:$sr} t:sg13g2_slgcp_1 {t:RM_IHPSG13_*}

# Follow the pad forward through logic only
# The cone stops at every storage output, so each storage cell in it is reached without a flop
# in between.
set stop_flops {-$aldff,$aldffe,$adff,$adffe,$dff,$dffe,$sdff,$sdffe,$sdffce,$dffsr,$dffsre,$dlatch,$adlatch,$sr[Q]}
set stop_cells {-sg13g2_slgcp_1[GCLK]:-RM_IHPSG13_2P_512x32_c2_bm_bist,RM_IHPSG13_1P_512x64_c2_bm_bist[A_DOUT,B_DOUT]}
yosys select -set loads w:bist_mode %co*:$stop_flops:$stop_cells @storage %i

# Allow only the first stage of a synchronizer wrapper
yosys select -set first_stages {w:*.stage1} {%ci1:+[Q]} {a:src=*roc_sync.sv*} %i @storage %i
yosys tee -q -o $report.loads select -list @loads
yosys tee -q -o $report.first select -list @loads @first_stages %i
