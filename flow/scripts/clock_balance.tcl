# Clock tree balancing

namespace eval clock_balance {
  variable inserted
  array set inserted {}

  # Delay of each cell ahead of a tree buffer or clock gate at the slow
  # corner with derating, from trials on the placed chip
  variable cell_delays {
    sg13g2_dlygate4sd3_1 0.62
    sg13g2_dlygate4sd2_1 0.33
    sg13g2_dlygate4sd1_1 0.26
    sg13g2_buf_2 0.13
  }
}

# Walk a tree through buffers, inverters and clock gates to its sinks
proc clock_balance::walk {root} {
  variable children
  variable sinks
  array unset children
  array unset sinks
  set order {}
  set nets [list $root]
  while {$nets != {}} {
    set nets [lassign $nets net]
    set name [$net getName]
    if {[info exists children($name)]} {
      continue
    }
    lappend order $net
    set children($name) {}
    set sinks($name) {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend children($name) [list $iterm [$out getNet]]
            lappend nets [$out getNet]
          }
        }
      } elseif {$master in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        if {$pin == "CLK"} {
          lappend children($name) [list $iterm [[$inst findITerm GCLK] getNet]]
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {$pin == "CLK" || [string match "?_CLK" $pin] || ([string match "sg13g2_mux2_*" $master] && $pin == "S")} {
        lappend sinks($name) $iterm
      }
    }
  }
  return $order
}

proc clock_balance::pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the rising arrival of a pin in each corner, less its source edge
proc clock_balance::arrivals {pin_name clock_name} {
  set half_period [expr {[get_property [get_clocks $clock_name] period] / 2.0}]
  set pin [sta::find_pin $pin_name]
  set result {}
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      lassign [$path tag] - corner - clock edge
      if {$clock == $clock_name} {
        set edge_time [expr {$edge == "^" ? 0.0 : $half_period}]
        dict set result $corner [expr {[$path arrival] * 1e9 - $edge_time}]
      }
    }
    $iterator finish
  }
  return $result
}

# Time every sink from the clock port and fold the latest and earliest
# arrival up the tree. The caller updates the timing first, in full, since
# an incremental update after netlist edits crashes on the generated lane
# clock.
proc clock_balance::measure {root port clock_name} {
  variable children
  variable sinks
  variable arrival
  variable latest
  variable earliest
  variable corners
  array unset arrival
  array unset latest
  array unset earliest
  set order [walk $root]
  set origin [arrivals $port $clock_name]
  set corners [dict keys $origin]
  foreach net [lreverse $order] {
    set name [$net getName]
    foreach iterm $sinks($name) {
      set pin [pin_name $iterm]
      dict for {corner time} [arrivals $pin $clock_name] {
        set arrival($corner,$pin) [expr {$time - [dict get $origin $corner]}]
      }
    }
    foreach corner $corners {
      set late -1e9
      set early 1e9
      foreach iterm $sinks($name) {
        set pin [pin_name $iterm]
        if {[info exists arrival($corner,$pin)]} {
          set late [expr {max($late, $arrival($corner,$pin))}]
          set early [expr {min($early, $arrival($corner,$pin))}]
        }
      }
      foreach child $children($name) {
        set child_name [[lindex $child 1] getName]
        set late [expr {max($late, $latest($corner,$child_name))}]
        set early [expr {min($early, $earliest($corner,$child_name))}]
      }
      set latest($corner,$name) $late
      set earliest($corner,$name) $early
    }
  }
  return $order
}

proc clock_balance::report {root port clock_name label} {
  variable latest
  variable earliest
  variable corners
  set name [$root getName]
  measure $root $port $clock_name
  foreach corner $corners {
    puts [format "clock_balance: %s %s %s insertion %.3f ns, skew %.3f ns" $clock_name $label $corner \
      $latest($corner,$name) [expr {$latest($corner,$name) - $earliest($corner,$name)}]]
  }
}

# Place a cell ahead of some load pins, at their center
proc clock_balance::insert_ahead {iterms cell role} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $iterms])}]
    set y [expr {$y + $pin_y / double([llength $iterms])}]
  }
  set pins [lmap iterm $iterms {sta::find_pin [pin_name $iterm]}]

  # The tool appends a number to both names to keep them unique
  set inst [insert_buffer -load_pins $pins -buffer_cell $cell \
    -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
    -buffer_name clock_balance_$role -net_name clock_balance_${role}_net]
  return [sta::sta_to_db_inst $inst]
}

# Pick delay cells for a delay, the largest first
proc clock_balance::chain {delay} {
  variable cell_delays
  set total 0.0
  set cells {}
  foreach {cell cell_delay} $cell_delays {
    while {$delay - $total >= $cell_delay} {
      lappend cells $cell
      set total [expr {$total + $cell_delay}]
    }
  }
  return [list $cells $total]
}

# Delay one load pin by a chain of delay cells, the largest nearest the load
proc clock_balance::delay_ahead {iterm cells clock_name} {
  variable inserted
  foreach cell $cells {
    set inst [insert_ahead [list $iterm] $cell delay]
    set iterm [$inst findITerm A]
    incr inserted($clock_name)
  }
}

# Delay each branch that holds sinks below the window, at its highest point
# ahead of a buffer, an inverter or a clock gate, by as much as its latest
# sink allows. A net that drives sinks beside branches gets a leaf buffer of
# its own for those sinks first, since no delay cell may drive a register
# pin. Delay cells that overshot are swapped for shorter ones, and with
# grow off that is all that is done.
proc clock_balance::balance {root port clock_name target window grow} {
  variable children
  variable sinks
  variable arrival
  variable latest
  variable earliest
  variable inserted
  variable cell_delays
  measure $root $port $clock_name
  set floor [expr {$target - $window}]
  set ceiling [expr {$target - 0.1}]
  set delays {}
  set leaves {}
  set swaps {}
  set stack [list [list $root 0.0]]
  while {$stack != {}} {
    set stack [lassign $stack item]
    lassign $item net added
    set name [$net getName]
    foreach child $children($name) {
      lassign $child iterm child_net
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set late [expr {$latest(slow,[$child_net getName]) + $added}]
      set early [expr {$earliest(slow,[$child_net getName]) + $added}]
      set delay 0.0
      if {$grow && $late > 0.0 && $early < $floor && $late < $ceiling} {

        # Center the branch in the window if it fits, else lift it to the top
        set delay [expr {min($ceiling - $late, ($floor - $early + $ceiling - $late) / 2.0)}]
        if {$early + $delay < $floor} {
          set delay [expr {$ceiling - $late}]
        }
        lassign [chain $delay] cells delay
        if {$cells != {}} {
          lappend delays [list $iterm $cells]
        }
      } elseif {[string match *clock_balance_delay* [$inst getName]] && $late > $target + 0.05} {
        set current [dict get $cell_delays $master]
        foreach {cell cell_delay} $cell_delays {
          if {$cell_delay <= $current - ($late - $ceiling)} {
            lappend swaps [list $inst $cell]
            set delay [expr {$cell_delay - $current}]
            break
          }
        }
      }
      lappend stack [list $child_net [expr {$added + $delay}]]
    }
    set driver [$net getFirstOutput]
    if {$sinks($name) == {} || $children($name) == {} && $driver != "NULL"
        && [regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set late -1e9
    set early 1e9
    foreach iterm $sinks($name) {
      set pin [pin_name $iterm]
      if {[info exists arrival(slow,$pin)]} {
        set late [expr {max($late, $arrival(slow,$pin) + $added)}]
        set early [expr {min($early, $arrival(slow,$pin) + $added)}]
      }
    }
    if {$grow && $late > 0.0 && $early < $floor && $late < $ceiling} {
      lassign [chain [expr {$ceiling - $late}]] cells delay
      if {$cells != {}} {
        lappend leaves [list $sinks($name) $cells]
      }
    }
  }

  foreach item $delays {
    delay_ahead {*}$item $clock_name
  }
  foreach item $leaves {
    lassign $item iterms cells
    set leaf [insert_ahead $iterms sg13g2_buf_8 leaf]
    incr inserted($clock_name)
    delay_ahead [$leaf findITerm A] $cells $clock_name
  }
  foreach item $swaps {
    replace_cell [sta::find_instance [[lindex $item 0] getName]] [lindex $item 1]
  }
  puts [format "clock_balance: %s %d chains, %d leaf buffers, %d swaps, %d cells so far" \
    $clock_name [llength $delays] [llength $leaves] [llength $swaps] $inserted($clock_name)]
  return [expr {[llength $delays] + [llength $leaves] + [llength $swaps]}]
}

# Find the tree roots
set clock_balance_start [clock seconds]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set bunch_root [[[$block findInst u_pad_bunch_clk] findITerm p2c] getNet]
set core_root [[[$block findInst u_core.u_clocks.u_core_clock_mux.u_cell] findITerm X] getNet]
set clock_trees [list clk_bunch bunch_clk $bunch_root clk_core core_clk $core_root]

# Split long clock wires that carry the latest sinks. A trunk from a pad
# buffer to the tree builder's root at mid-core is a bare wire of over 1 mm.
set long_wire 600
sta::find_timing_cmd 1
foreach {clock_name port root} $clock_trees {
  set clock_balance::inserted($clock_name) 0
  clock_balance::report $root $port $clock_name before
  set order [clock_balance::measure $root $port $clock_name]
  set late [expr {$clock_balance::latest(slow,[$root getName]) - 0.6}]
  foreach net $order {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || $clock_balance::latest(slow,[$net getName]) < $late} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set center_x [expr {[::tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set center_y [expr {[::tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set length [expr {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($microns)}]
    set spread 0.0
    foreach load $loads {
      lassign $load x y
      set spread [expr {max($spread, (abs($x - $center_x) + abs($y - $center_y)) / double($microns))}]
    }
    if {$length < $long_wire || $spread > $length / 4.0} {
      continue
    }
    set repeater [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
      -location [list [expr {($driver_x + $center_x) / 2.0 / $microns}] [expr {($driver_y + $center_y) / 2.0 / $microns}]] \
      -buffer_name clock_balance_repeater -net_name clock_balance_repeater_net]
    incr clock_balance::inserted($clock_name)
    puts [format "clock_balance: %s repeater %s halfway along %s (%.0f um)" \
      $clock_name [get_full_name $repeater] [$net getName] $length]
  }
}
estimate_parasitics -placement
puts "clock_balance: repeaters placed after [expr {[clock seconds] - $clock_balance_start}] s"

# Hoist the late clock gates above their leaf buffers, so that their
# subtrees start a stage earlier. No net takes more than eight loads.
sta::find_timing_cmd 1
set moves {}
array unset parent_loads
foreach {clock_name port root} $clock_trees {
  set order [clock_balance::measure $root $port $clock_name]
  set late [expr {$clock_balance::latest(slow,[$root getName]) - 0.6}]
  foreach net $order {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
        || [llength $clock_balance::children([$net getName])] + [llength $clock_balance::sinks([$net getName])] < 2} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {![info exists parent_loads([$parent getName])]} {
      set parent_loads([$parent getName]) 0
      foreach iterm [$parent getITerms] {
        if {![$iterm isOutputSignal]} {
          incr parent_loads([$parent getName])
        }
      }
    }
    foreach child $clock_balance::children([$net getName]) {
      lassign $child iterm gated
      if {[[[$iterm getInst] getMaster] getName] == "sg13g2_slgcp_1" && $parent_loads([$parent getName]) < 8
          && $clock_balance::latest(slow,[$gated getName]) > $late} {
        incr parent_loads([$parent getName])
        lappend moves [list $clock_name $iterm $net $parent [$gated getName] $clock_balance::latest(slow,[$gated getName])]
      }
    }
  }
}
foreach move $moves {
  lassign $move clock_name iterm net parent
  $iterm disconnect
  $iterm connect $parent
}
estimate_parasitics -placement

# Take back a move that made its subtree later
sta::find_timing_cmd 1
foreach {clock_name port root} $clock_trees {
  clock_balance::measure $root $port $clock_name
  set kept 0
  set tried 0
  foreach move $moves {
    lassign $move move_clock iterm net parent gated before
    if {$move_clock != $clock_name} {
      continue
    }
    incr tried
    if {$clock_balance::latest(slow,$gated) > $before - 0.02} {
      $iterm disconnect
      $iterm connect $net
    } else {
      incr kept
    }
  }
  puts "clock_balance: $clock_name $kept of $tried late clock gates hoisted after [expr {[clock seconds] - $clock_balance_start}] s"
}
estimate_parasitics -placement

# Delay the early branches toward the latest sink as it stands now. The
# second pass adds to chains that fell short, after legalization has moved
# the new cells, and the third only shortens chains that overshot.
#
# Arrivals here carry the late derating of the constraints. The bunch tree is
# held to 0.45 ns so that routing has room under its 0.6 ns skew limit. The
# core tree has no limit, and 0.6 ns is what a few delay cells buy.
set windows {clk_bunch 0.45 clk_core 0.6}
sta::find_timing_cmd 1
foreach {clock_name port root} $clock_trees {
  clock_balance::measure $root $port $clock_name
  set balance_target($clock_name) $clock_balance::latest(slow,[$root getName])
  puts [format "clock_balance: %s aims at %.3f ns less %.2f ns at slow" \
    $clock_name $balance_target($clock_name) [dict get $windows $clock_name]]
}
foreach {pass grow} {1 1 2 1 3 0} {
  set changes 0
  foreach {clock_name port root} $clock_trees {
    incr changes [clock_balance::balance $root $port $clock_name $balance_target($clock_name) \
      [dict get $windows $clock_name] $grow]
  }
  if {$changes == 0} {
    continue
  }
  if {$grow} {
    detailed_placement
  }
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  puts "clock_balance: pass $pass done after [expr {[clock seconds] - $clock_balance_start}] s"
}

# Report the balanced trees
foreach {clock_name port root} $clock_trees {
  clock_balance::report $root $port $clock_name after
  puts "clock_balance: $clock_name $clock_balance::inserted($clock_name) cells inserted"
}
puts "clock_balance: done after [expr {[clock seconds] - $clock_balance_start}] s"
