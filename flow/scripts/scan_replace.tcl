# Scan flop replacement
set block [ord::get_db_block]
set db [ord::get_db]

# Find the core side net of a chip input
proc core_net {port} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pin [[$iterm getInst] findITerm p2c]
    if {$pin != "NULL"} {
      return [$pin getNet]
    }
  }
  utl::error FLW 920 "Port $port reaches no input pad."
}
set scan_enable [core_net scan_en]

# Swap every flop for its scan version. Its scan data takes its own output
# until the chains are stitched after global placement.
scan_replace
set flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data == "NULL" || [$scan_data getNet] != "NULL"} {
    continue
  }
  set output [$inst findITerm Q]
  if {[$output getNet] == "NULL"} {
    $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
  }
  $scan_data connect [$output getNet]
  [$inst findITerm SCE] connect $scan_enable
  incr flops
}

# Move the test enable of the inferred clock gates from its tie cell to the scan enable
set tie_low [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set net [$test_enable getNet]
  if {$net == $scan_enable || [llength [$net getITerms]] > 2} {
    continue
  }
  set tie {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] == $tie_low} {
      set tie [$iterm getInst]
    }
  }
  if {$tie == {}} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  incr gates
}

puts "Scan replacement: $flops flops, $gates inferred clock gates moved to the scan enable"
