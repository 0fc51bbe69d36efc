# Bunch clock insertion and skew
set insertion_limit 3.5
set skew_limit 0.6

# Take a net that drives more pins than this as a sign that no tree is built
set fanout_limit 64

if {![info exists ::env(BUNCH_DB)] || $::env(BUNCH_DB) == ""} {
  puts "FAIL bunch_clock: set BUNCH_DB to a database after clock tree synthesis"
  exit 1
}
if {![file readable $::env(BUNCH_DB)]} {
  puts "FAIL bunch_clock: no database after clock tree synthesis yet ($::env(BUNCH_DB) does not exist)"
  exit 1
}
set sdc [expr {[info exists ::env(BUNCH_SDC)] && $::env(BUNCH_SDC) != "" ? $::env(BUNCH_SDC) : "flow/sdc/func.sdc"}]
set spef [expr {[info exists ::env(BUNCH_SPEF)] ? $::env(BUNCH_SPEF) : ""}]

# Clock wires without extraction: the platform's values, or with
# BUNCH_WIRES=calibrated those that matched signoff-1's extraction of
# route-3's bunch tree (per um: 1.4 ohm at slow, 0.8 ohm at fast, 0.16 fF)
set wires [expr {[info exists ::env(BUNCH_WIRES)] && $::env(BUNCH_WIRES) != "" ? $::env(BUNCH_WIRES) : "platform"}]
if {$wires ni {platform calibrated}} {
  puts "FAIL bunch_clock: BUNCH_WIRES is $wires, not platform or calibrated"
  exit 1
}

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
puts "bunch_clock: reading $::env(BUNCH_DB) with $sdc"
source [file dirname [info script]]/read_design.tcl
read_design $::env(BUNCH_DB)
read_sdc $sdc
set block [ord::get_db_block]

# Find the core side of the bunch clock pad
set port [$block findBTerm bunch_clk]
set root "NULL"
if {$port != "NULL"} {
  foreach iterm [[$port getNet] getITerms] {
    set pin [[$iterm getInst] findITerm p2c]
    if {$pin != "NULL"} {
      set root [$pin getNet]
    }
  }
}
if {$root == "NULL"} {
  puts "FAIL bunch_clock: bunch_clk reaches no input pad"
  exit 1
}

# Walk the tree through buffers, inverters and clock gates to its sinks:
# flops, SRAM clock pins and the select pins of the lane output stages
set sinks {}
set tree_drivers {}
set skipped 0
set loadless 0
set widest 0
set widest_net ""
set nets [list $root]
while {$nets != {}} {
  set nets [lassign $nets net]
  set loads 0
  set net_driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set net_driver [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      dict set tree_drivers $net_driver 1
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } elseif {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
      if {$pin == "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    } elseif {$pin == "CLK" || [string match "?_CLK" $pin] || ([string match "sg13g2_mux2_*" $master] && $pin == "S")} {
      lappend sinks "[$inst getName]/$pin"
    } else {
      incr skipped
    }
  }
  # A tree buffer that drives nothing (route-16 kept 14 of them) has no
  # wire to extract and carries the clock to no sink
  if {$loads == 0 && $net_driver != ""} {
    dict unset tree_drivers $net_driver
    incr loadless
  }
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
}
puts "bunch_clock: [llength $sinks] sinks, $skipped other loads, widest net $widest loads, $loadless tree buffers that drive nothing"
if {[llength $sinks] == 0} {
  puts "FAIL bunch_clock: the bunch clock reaches no sink"
  exit 1
}
if {$widest > $fanout_limit} {
  puts "FAIL bunch_clock: no clock tree has been built yet ($widest_net drives $widest pins)"
  exit 1
}

# Time the tree without derating, with extracted or estimated parasitics
set_propagated_clock [all_clocks]
unset_timing_derate
if {$spef != ""} {
  if {![file readable $spef]} {
    puts "FAIL bunch_clock: cannot read the parasitics $spef"
    exit 1
  }
  puts "bunch_clock: parasitics from $spef"
  read_spef $spef

  # Every net of the tree must carry extracted wire. A net that extraction
  # left open times as if it had none, which reads early and short.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> driver] && [dict exists $tree_drivers [string map {\\ ""} $driver]]} {
      lappend unannotated $driver
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL bunch_clock: no parasitic annotation report to check the tree's nets against"
    exit 1
  }
  if {$unannotated != {}} {
    puts "FAIL bunch_clock: [llength $unannotated] nets of the tree have no or partial parasitics in $spef, first [lindex $unannotated 0]"
    exit 1
  }
  puts "bunch_clock: every one of the tree's [dict size $tree_drivers] nets has parasitics"
} elseif {[[[lindex [$root getITerms] 0] getInst] isPlaced]} {
  puts "bunch_clock: no extracted parasitics, estimating them from placement with the $wires clock wire values"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {$wires == "calibrated"} {
    set_wire_rc -clock -corner slow -resistance 1.4E-03 -capacitance 1.6E-04
    set_wire_rc -clock -corner fast -resistance 0.8E-03 -capacitance 1.6E-04
  }
  estimate_parasitics -placement
} else {
  puts "bunch_clock: the design is not placed, so wires are left out"
}
sta::find_timing_cmd 1
set clock [get_clocks clk_bunch]
set half_period [expr {[get_property $clock period] / 2.0}]

# Read the rising arrival of each pin in each corner, less its source edge
proc arrivals {pin_name} {
  global half_period
  set pin [sta::find_pin $pin_name]
  set result {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]

      # Take the corner, clock and source edge from the path's tag, since paths
      # have no accessor for them
      lassign [$path tag] - corner - clock edge
      if {$clock == "clk_bunch"} {
        set edge_time [expr {$edge == "^" ? 0.0 : $half_period}]
        dict set result $corner [expr {[$path arrival] * 1e9 - $edge_time}]
      }
    }
    $iterator finish
  }
  return $result
}

set port_arrival [arrivals bunch_clk]
set failed 0
foreach corner {slow fast} {
  set latest -1e9
  set earliest 1e9
  set missing 0
  set origin [expr {[dict exists $port_arrival $corner] ? [dict get $port_arrival $corner] : 0.0}]
  foreach sink $sinks {
    set sink_arrivals [arrivals $sink]
    if {![dict exists $sink_arrivals $corner]} {
      incr missing
      continue
    }
    set insertion [expr {[dict get $sink_arrivals $corner] - $origin}]
    if {$insertion > $latest} {
      set latest $insertion
      set latest_sink $sink
    }
    if {$insertion < $earliest} {
      set earliest $insertion
      set earliest_sink $sink
    }
  }
  if {$missing == [llength $sinks]} {
    puts "FAIL bunch_clock: no arrival at any sink in the $corner corner"
    exit 1
  }
  set skew [expr {$latest - $earliest}]
  puts [format "bunch_clock: %s latest %.3f ns at %s" $corner $latest [string map {\\ ""} $latest_sink]]
  puts [format "bunch_clock: %s earliest %.3f ns at %s" $corner $earliest [string map {\\ ""} $earliest_sink]]
  if {$missing > 0} {
    puts "bunch_clock: $corner $missing sinks without a bunch clock arrival"
  }
  set verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit && $missing == 0 ? "PASS" : "FAIL"}]
  if {$verdict != "PASS"} {
    set failed 1
  }
  puts [format "%s bunch_clock %s: insertion %.3f ns (at most %.1f), skew %.3f ns (at most %.1f), %d sinks" \
    $verdict $corner $latest $insertion_limit $skew $skew_limit [llength $sinks]]
}
exit $failed
