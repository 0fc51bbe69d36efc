# Share of flops behind clock gates
set target 90.0

# Read a database or a netlist
source [file dirname [info script]]/read_design.tcl
set source [expr {[info exists ::env(GATED_DB)] ? $::env(GATED_DB) : ""}]
if {$source == "" || ![file readable $source]} {
  puts "FAIL gated_flops: set GATED_DB to a readable database or netlist"
  exit 1
}
puts "gated_flops: reading $source"
read_design $source
set block [ord::get_db_block]

# Follow a clock net back through buffers and inverters to a gate or a root
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set origin {}
proc clock_origin {net} {
  global origin gate_masters
  set visited {}
  set path {}
  while {1} {
    if {$net == "NULL"} {
      set result "root unconnected"
      break
    }
    if {[dict exists $origin $net]} {
      set result [dict get $origin $net]
      break
    }
    if {[dict exists $visited $net]} {
      set result "root loop"
      break
    }
    dict set visited $net 1
    lappend path $net
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      set result "root [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $gate_masters} {
      set result "gate [$inst getName]"
      break
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set result "root [$inst getName] ($master)"
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach step $path {
    dict set origin $step $result
  }
  return $result
}

# Name the unit that holds a register
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  regsub {\$.*$} $name "" name
  set parts [split $name "./"]
  set unit [join [lrange $parts 0 end-1] "."]
  regsub -all {\[\d+\]} $unit {[*]} unit
  set register [lindex $parts end]
  regsub {\[\d+\]$} $register "" register
  return [list [expr {$unit == "" ? "(top)" : $unit}] $register]
}

# Classify every flop by what drives its clock pin
set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $gate_masters} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock == "NULL" || [$master getType] == "BLOCK"} {
    continue
  }
  incr flops
  if {[string match "gate *" [clock_origin [$clock getNet]]]} {
    incr gated
  } else {
    lassign [unit_of [$inst getName]] unit register
    dict lappend ungated $unit $register
  }
}
if {$flops == 0} {
  puts "FAIL gated_flops: no flops found"
  exit 1
}

# List the ungated flops by unit, largest first
set rows {}
dict for {unit registers} $ungated {
  lappend rows [list [llength $registers] $unit [lsort -unique $registers]]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row count unit registers
  if {[llength $registers] > 8} {
    set registers [concat [lrange $registers 0 7] "and [expr {[llength $registers] - 8}] more"]
  }
  puts [format "ungated: %5d %s (%s)" $count $unit [join $registers ", "]]
}

# Report the share
set share [expr {100.0 * $gated / $flops}]
set verdict [expr {$share >= $target ? "PASS" : "FAIL"}]
puts [format "gated_flops: %d flops, %d behind a clock gate, %d straight from a root" $flops $gated [expr {$flops - $gated}]]
puts [format "%s gated_flops: %.1f%% of flops behind clock gates (target at least %.0f%%)" $verdict $share $target]
exit [expr {$verdict != "PASS"}]
