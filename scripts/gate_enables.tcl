# Clock gate enables after the tree stage

if {![info exists ::env(GATES_DB)] || ![file readable $::env(GATES_DB)]} {
  puts "FAIL gate_enables: set GATES_DB to a readable database after the tree stage"
  exit 1
}
set sdc [expr {[info exists ::env(GATES_SDC)] && $::env(GATES_SDC) != ""
  ? $::env(GATES_SDC) : "[file dirname $::env(GATES_DB)]/4_cts.sdc"}]
if {![file readable $sdc]} {
  puts "FAIL gate_enables: no constraints at $sdc"
  exit 1
}
set limit [expr {[info exists ::env(GATES_LIMIT)] ? $::env(GATES_LIMIT) : 0.3}]

# Read both corners
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
foreach {corner cells pads memories} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform/sg13g2_io_$pads.lib
  read_liberty -corner $corner $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_$memories.lib
  read_liberty -corner $corner $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_$memories.lib
}
puts "gate_enables: reading $::env(GATES_DB) with $sdc"
source [file dirname [info script]]/read_design.tcl
read_design $::env(GATES_DB)
read_sdc $sdc

# Estimate wires as the tree stage does
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_wire_rc -clock -corner slow -resistance 1.4E-03 -capacitance 1.6E-04
set_wire_rc -clock -corner fast -resistance 0.8E-03 -capacitance 1.6E-04
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file dirname [info script]]/../flow/scripts/gate_enables.tcl
gate_enables::report $limit [expr {[info exists ::env(GATES_RUN)] ? $::env(GATES_RUN) : ""}]
