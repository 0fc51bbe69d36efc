# Scan flop that never shifts
source scripts/read_design.tcl
read_design $::env(GOOD_NETLIST)
set block [ord::get_db_block]

# Find the first flop of chain 2 behind the scan_in[2] pad and its buffers
foreach iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {
  if {[[$iterm getInst] findITerm p2c] != "NULL"} {
    set nets [list [[[$iterm getInst] findITerm p2c] getNet]]
  }
}
set first {}
while {$nets != {} && $first == {}} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SCD"} {
      set first $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {$first == {}} {
  puts "No scan flop behind scan_in\[2\] in $::env(GOOD_NETLIST)"
  exit 1
}

# Tie its scan enable low, so that it takes its functional input in every cycle
set enable [$first findITerm SCE]
$enable disconnect
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] stuck_enable_tie]
set low [odb::dbNet_create $block stuck_enable_low]
[$tie findITerm L_LO] connect $low
$enable connect $low
puts "Tied the scan enable of [$first getName] low"

write_verilog $::env(BAD_NETLIST)
