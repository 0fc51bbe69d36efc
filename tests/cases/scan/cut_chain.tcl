# Scan chain cut at its first flop
source scripts/read_design.tcl
read_design $::env(GOOD_NETLIST)
set block [ord::get_db_block]

# Find the scan input of the first flop behind the scan_in[1] pad and its buffers
foreach iterm [[[$block findBTerm {scan_in[1]}] getNet] getITerms] {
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
      set first $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![$iterm isOutputSignal]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {$first == {}} {
  puts "No scan flop behind scan_in\[1\] in $::env(GOOD_NETLIST)"
  exit 1
}

# Leave that scan input open
$first disconnect
puts "Cut chain 1 at [[$first getInst] getName]"

write_verilog $::env(BAD_NETLIST)
