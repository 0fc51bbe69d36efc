# Scan chains of a netlist
source scripts/read_design.tcl

if {![info exists ::env(SCAN_NETLIST)] || ![file readable $::env(SCAN_NETLIST)]} {
  puts "FAIL scan: set SCAN_NETLIST to a readable netlist"
  exit 1
}
read_design $::env(SCAN_NETLIST)
set block [ord::get_db_block]

# Find the core side net of a scan pad
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin != "NULL"} {
      return [$core_pin getNet]
    }
  }
  return "NULL"
}

# List the scan pins that a net reaches through buffers, delay cells and
# inverters, each with the number of inversions and delay cells on its way
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0 0]]
  while {$queue != {}} {
    set queue [lassign $queue entry]
    lassign $entry net inversions delays
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "sg13g2_buf_*" $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inversions $delays]
      } elseif {[string match "sg13g2_dlygate*" $master]} {
        lappend queue [list [[$inst findITerm X] getNet] $inversions [expr {$delays + 1}]]
      } elseif {[string match "sg13g2_inv_*" $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}] $delays]
      } elseif {$pin == "SCD"} {
        lappend loads [list $inst flop $inversions $delays]
      } elseif {$pin == "D" && $master == "sg13g2_dllrq_1" && [string match "scan_lockup*" [$inst getName]]} {
        lappend loads [list $inst lockup $inversions $delays]
      } elseif {$pin == "c2p"} {
        lappend loads [list $inst pad $inversions $delays]
      }
    }
  }
  return $loads
}

# Trace a clock pin back through buffers, inverters and clock gates to the
# root of its tree, a clock mux or a pad, and name the edge that it takes
proc clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net != "NULL"} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver == {}} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_inv_*" $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {$master == "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[string map {\\ ""} [$inst getName]] [expr {$inversions % 2 ? "fall" : "rise"}]"
    }
  }
  return "none"
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL"} {
    incr scan_flops
  }
}
puts "scan: [llength [$block getInsts]] cells, $scan_flops scan flops in [file tail $::env(SCAN_NETLIST)]"

# Follow every chain from its input pad to its output pad
set failed 0
set chained {}
set latches {}
set arguments {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [pad_net "scan_in\[$chain\]" p2c]
  set end [pad_net "scan_out\[$chain\]" c2p]
  set length 0
  set lockups 0
  set inversions 0
  set delays 0
  set clocks {}
  set problem ""
  if {$net == "NULL" || $end == "NULL"} {
    set problem "no pad on scan_in\[$chain\] or scan_out\[$chain\]"
  }
  while {$problem == ""} {
    set loads [scan_loads $net]
    set next {}
    set ends {}
    foreach load $loads {
      if {[lindex $load 1] != "pad"} {
        lappend next $load
      } elseif {[[[lindex $load 0] findITerm c2p] getNet] == $end} {
        lappend ends $load
      }
    }
    if {[llength $next] == 0 && [llength $ends] == 1} {
      incr inversions [lindex $ends 0 2]
      incr delays [lindex $ends 0 3]
      break
    }
    if {[llength $next] != 1 || [llength $ends] != 0} {
      set problem "[llength $next] scan loads and [llength $ends] scan_out pads after $length flops"
      break
    }
    lassign [lindex $next 0] inst kind parity delay_cells
    incr inversions $parity
    incr delays $delay_cells
    if {[dict exists $chained $inst] || [dict exists $latches $inst]} {
      set problem "[$inst getName] is reached twice"
      break
    }
    if {$kind == "lockup"} {
      dict set latches $inst $chain
      incr lockups
      set net [[$inst findITerm Q] getNet]
      continue
    }
    dict set chained $inst $chain
    dict incr clocks [clock_root [$inst findITerm CLK]]
    incr length
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} {
      set problem "[$inst getName] has no Q net"
    }
  }
  if {$problem != ""} {
    puts "FAIL scan: chain $chain from scan_in\[$chain\] is broken: $problem"
    set failed 1
    continue
  }
  puts "scan: chain $chain: $length flops, $lockups lockup latches and $delays delay cells from scan_in\[$chain\]\
    to scan_out\[$chain\], [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
  dict for {root count} $clocks {
    puts "scan: chain $chain: $count flops on the [lindex $root 1] edge of [lindex $root 0]"
  }
  lappend arguments "+length$chain=$length" "+inverted$chain=[expr {$inversions % 2}]"
}

# Every scan flop belongs to a chain
set loose [expr {$scan_flops - [dict size $chained]}]
if {$loose != 0} {
  puts "FAIL scan: $loose of $scan_flops scan flops are on no chain"
  set failed 1
}
if {$failed} {
  exit 1
}

set file [open $::env(SCAN_ARGUMENTS) w]
puts $file [join $arguments "\n"]
close $file
puts "scan: [dict size $chained] flops on 4 chains"
