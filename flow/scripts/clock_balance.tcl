# Clock tree balancing

namespace eval clock_balance {
  variable fanout_limit 8
  variable reach {unit 250.0 inner 250.0 leaf 150.0}

  # Count the core tree's SRAM clock pins this much later than they
  # arrive, so that balancing aims them ahead of the registers
  variable sram_lead {clk_core 0.5}
}

# Walk a tree through buffers, inverters and clock gates to its sinks, and
# note for each net the clock gate above it (its domain) and its driver
proc clock_balance::walk {root} {
  variable children
  variable sinks
  variable domain
  variable loads
  array unset children
  array unset sinks
  array unset domain
  array unset loads
  set order {}
  set domain([$root getName]) root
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
    set loads($name) 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads($name)
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
            lappend children($name) [list $iterm [$out getNet]]
            set domain([[$out getNet] getName]) $domain($name)
            lappend nets [$out getNet]
          }
        }
      } elseif {[$master findMTerm GCLK] != "NULL"} {
        if {$pin == "CLK"} {
          set gated [[$inst findITerm GCLK] getNet]
          lappend children($name) [list $iterm $gated]
          set domain([$gated getName]) [$inst getName]
          lappend nets $gated
        }
      } elseif {$pin == "CLK" || [string match "?_CLK" $pin] || ([string match "sg13g2_mux2_*" [$master getName]] && $pin == "S")} {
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

# Time every load of the tree from the clock port at the slow corner, and
# fold the latest and earliest sink arrival up the tree. The caller updates
# the timing first, in full, since an incremental update after netlist
# edits crashes on the generated lane clock.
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
  variable sram_lead
  set order [walk $root]
  set origin [arrivals $port $clock_name]
  set corners [dict keys $origin]
  set lead [expr {[dict exists $sram_lead $clock_name] ? [dict get $sram_lead $clock_name] : 0.0}]
  foreach net [lreverse $order] {
    set name [$net getName]
    set pins {}
    foreach iterm $sinks($name) {
      set offset [expr {[[[$iterm getInst] getMaster] getType] == "BLOCK" ? $lead : 0.0}]
      lappend pins [pin_name $iterm] $offset
    }
    foreach child $children($name) {
      lappend pins [pin_name [lindex $child 0]] 0.0
    }
    foreach {pin offset} $pins {
      dict for {corner time} [arrivals $pin $clock_name] {
        set arrival($corner,$pin) [expr {$time - [dict get $origin $corner] + $offset}]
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

# Move clock gates and leaf buffers to other nets of their own domain so
# that the sinks below them come nearer the target arrival. A branch that
# ends too early hangs from a deeper net, one that ends too late from a
# shallower one, within reach of the cell and below the fanout limit. The
# gates that hang from the root's domain (unit) go first, then the gates
# below them (inner), then the leaf buffers, so that each level settles on
# the one above.
proc clock_balance::rehang {root port clock_name target kind} {
  variable children
  variable sinks
  variable domain
  variable loads
  variable arrival
  variable latest
  variable earliest
  variable fanout_limit
  variable reach
  set order [measure $root $port $clock_name]
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]

  # Tree nets by domain, with the arrival at their loads and their driver's place
  set candidates [dict create]
  foreach net $order {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set times {}
    foreach iterm $sinks($name) {
      set pin [pin_name $iterm]
      if {[info exists arrival(slow,$pin)]} {
        lappend times $arrival(slow,$pin)
      }
    }
    foreach child $children($name) {
      set pin [pin_name [lindex $child 0]]
      if {[info exists arrival(slow,$pin)]} {
        lappend times $arrival(slow,$pin)
      }
    }
    if {$times == {} || [[[$driver getInst] getMaster] findMTerm GCLK] != "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - x y
    set mean [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
    dict lappend candidates $domain($name) [list $net $mean $x $y]
  }

  # Pick a new net for each branch that misses the target by more than
  # 50 ps. A leaf hangs only from a net that drives other buffers, so that
  # no two leaves can hang below each other in one pass.
  set moves {}
  foreach net $order {
    set name [$net getName]
    foreach child $children($name) {
      lassign $child iterm child_net
      set inst [$iterm getInst]
      set is_gate [expr {[[$inst getMaster] findMTerm GCLK] != "NULL"}]
      set child_name [$child_net getName]
      if {[$inst isDoNotTouch] || $latest(slow,$child_name) < -1e8
          || $kind == "unit" && !($is_gate && $domain($name) == "root")
          || $kind == "inner" && !($is_gate && $domain($name) != "root")
          || $kind == "leaf" && ($is_gate || $children($child_name) != {})
          || ![dict exists $candidates $domain($name)]} {
        continue
      }
      set pin [pin_name $iterm]
      if {![info exists arrival(slow,$pin)]} {
        continue
      }
      set middle [expr {($latest(slow,$child_name) + $earliest(slow,$child_name)) / 2.0}]
      set error [expr {$middle - $target}]
      if {abs($error) < 0.05} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set best ""
      set best_error [expr {abs($error) - 0.03}]
      foreach candidate [dict get $candidates $domain($name)] {
        lassign $candidate other mean other_x other_y
        if {$other == $net || $other == $child_net || $loads([$other getName]) >= $fanout_limit
            || $kind == "leaf" && $children([$other getName]) == {}
            || (abs($other_x - $x) + abs($other_y - $y)) / double($microns) > [dict get $reach $kind]} {
          continue
        }
        set new_error [expr {abs($error + $mean - $arrival(slow,$pin))}]
        if {$new_error < $best_error} {
          set best $other
          set best_error $new_error
        }
      }
      if {$best != ""} {
        incr loads([$best getName])
        incr loads($name) -1
        lappend moves [list $iterm $net $best $child_name $error]
      }
    }
  }

  foreach move $moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
  }
  puts "clock_balance: $clock_name [llength $moves] ${kind}s moved toward [format %.3f $target] ns"
  return $moves
}

# Take back the moves that took their branch further from the target
proc clock_balance::check_moves {root port clock_name target moves} {
  variable latest
  variable earliest
  measure $root $port $clock_name
  set undone 0
  foreach move $moves {
    lassign $move iterm from to child_name error
    if {![info exists latest(slow,$child_name)]} {
      continue
    }
    set middle [expr {($latest(slow,$child_name) + $earliest(slow,$child_name)) / 2.0}]
    if {abs($middle - $target) > abs($error) - 0.01} {
      $iterm disconnect
      $iterm connect $from
      incr undone
    }
  }
  puts "clock_balance: $clock_name $undone of [llength $moves] moves taken back"
}

# Drive every load of a net through a new buffer at a point in microns.
# The netlist is edited in the database, so that no incremental parasitics
# are kept; the caller estimates them again.
proc clock_balance::buffer_net {net cell x y name} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set index 0
  while {[$block findInst ${name}_$index] != "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master ${name}_$index]
  $inst setLocation [expr {round($x * $microns - [$master getWidth] / 2.0)}] \
    [expr {round($y * $microns - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_${index}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# Split the loads of a tree net that drives more than the fanout limit into
# groups by place, each behind a buffer of its own. The tree builder's root
# nets drove up to 16 loads on route-3 and on trials since.
proc clock_balance::split_wide_nets {root} {
  variable fanout_limit
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set split 0
  foreach net [walk $root] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $fanout_limit} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -real -index 1 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      if {$members == {}} {
        continue
      }
      set x [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
      set y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
      set scratch [odb::dbNet_create $block clock_split_scratch]
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $scratch
      }
      set inst [buffer_net $scratch sg13g2_buf_8 [expr {$x / $microns}] [expr {$y / $microns}] clock_split]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $net
      odb::dbNet_destroy $scratch
      incr split
    }
  }
  puts "clock_balance: [$root getName] $split buffers added below nets over the fanout limit"
}

# Size each tree buffer for its load, and buffer a clock gate that drives
# more than it can. The limits are the loads at which each cell's output
# transition reaches 100 ps at typical with a 0.17 ns input slew, less a
# tenth (the kit's typical Liberty), which leaves room under the 150 ps
# limit for the wire. buf_2 is left out: its stage took 0.25 ns at slow,
# against about 0.15 ns for buf_4 and larger, on a trial of route-3's
# placement. Wire load is the net's half perimeter at the clock wire
# capacitance used above.
proc clock_balance::size_for_load {root} {
  variable children
  variable sinks
  set limits {sg13g2_buf_4 0.075 sg13g2_buf_8 0.15 sg13g2_buf_16 0.3}
  set gate_limit 0.02
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set resized 0
  set gate_buffers 0
  foreach net [walk $root] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set is_gate [expr {[[$inst getMaster] findMTerm GCLK] != "NULL"}]
    if {[$inst isDoNotTouch] || !$is_gate && ![regexp {^sg13g2_buf_[0-9]+$} $master]} {
      continue
    }
    set load 0.0
    set x_min 1e12
    set y_min 1e12
    set x_max -1e12
    set y_max -1e12
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
      if {[$iterm isOutputSignal]} {
        continue
      }
      set key "[[$iterm getInst] getMaster] [[$iterm getMTerm] getName]"
      if {![info exists ::clock_balance::pin_load($key)]} {
        set port [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        set ::clock_balance::pin_load($key) [expr {$port == "" ? 0.0 : [get_property $port capacitance] / 1000.0}]
      }
      set load [expr {$load + $::clock_balance::pin_load($key)}]
    }
    set load [expr {$load + ($x_max - $x_min + $y_max - $y_min) / double($microns) * 1.6e-4}]
    set size sg13g2_buf_16
    foreach {cell limit} $limits {
      if {$load <= $limit} {
        set size $cell
        break
      }
    }
    if {$is_gate} {
      if {$load > $gate_limit} {
        lassign [$driver getAvgXY] - x y
        buffer_net $net $size [expr {$x / double($microns)}] [expr {$y / double($microns)}] clock_gate_buffer
        incr gate_buffers
      }
    } elseif {$size != $master} {
      $inst swapMaster [[ord::get_db] findMaster $size]
      incr resized
    }
  }
  puts "clock_balance: [$root getName] $resized tree buffers resized, $gate_buffers clock gates buffered"
}

# Repeat the wire to every load that lies farther than a spacing from its
# driver, so that no clock pin sees a slow edge from a long wire. The
# buffers go along the path from the driver, first in x, then in y. The
# lane output stages keep their one leaf.
proc clock_balance::repeat_far_loads {root spacing} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set added 0
  foreach net [walk $root] {
    set driver [$net getFirstOutput]
    set rule [$net getNonDefaultRule]
    if {$driver == "NULL" || $rule != "NULL" && [$rule getName] == "clock_trunk"} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] != "S" && ![[$iterm getInst] isDoNotTouch]} {
        lassign [$iterm getAvgXY] - x y
        set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($microns)}]
        if {$length > $spacing} {
          lappend far [list $iterm $x $y $length]
        }
      }
    }
    foreach load $far {
      lassign $load iterm x y length
      set count [expr {int(floor($length / $spacing))}]
      set run_x [expr {abs($x - $driver_x) / double($microns)}]
      for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1.0)}]
        if {$along <= $run_x} {
          set point_x [expr {$driver_x / double($microns) + ($x > $driver_x ? $along : -$along)}]
          set point_y [expr {$driver_y / double($microns)}]
        } else {
          set point_x [expr {$x / double($microns)}]
          set point_y [expr {$driver_y / double($microns) + ($y > $driver_y ? 1 : -1) * ($along - $run_x)}]
        }
        buffer_pin $iterm sg13g2_buf_8 $point_x $point_y
        incr added
      }
    }
  }
  puts "clock_balance: [$root getName] $added repeaters on loads farther than $spacing um"
}

# Nets at and below a net of the tree
proc clock_balance::subtree {name} {
  variable children
  set found [list $name]
  foreach child $children($name) {
    lappend found {*}[subtree [[lindex $child 1] getName]]
  }
  return $found
}

# Move one branch above the latest or the earliest sink to another net of
# its domain, and keep the move only if the tree's skew shrinks. Each round
# tries the branches from the sink up, nearest first.
proc clock_balance::fix_extreme {root port clock_name which} {
  variable children
  variable sinks
  variable domain
  variable loads
  variable arrival
  variable latest
  variable earliest
  variable fanout_limit
  set order [measure $root $port $clock_name]
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set root_name [$root getName]
  set skew [expr {$latest(slow,$root_name) - $earliest(slow,$root_name)}]
  set target [expr {($latest(slow,$root_name) + $earliest(slow,$root_name)) / 2.0}]

  # Find the extreme sink and the net that drives it
  set extreme ""
  set parent_of [dict create]
  foreach net $order {
    set name [$net getName]
    foreach child $children($name) {
      dict set parent_of [[lindex $child 1] getName] [list [lindex $child 0] $name]
    }
    foreach iterm $sinks($name) {
      set pin [pin_name $iterm]
      if {![info exists arrival(slow,$pin)]} {
        continue
      }
      if {$extreme == "" || ($which == "late" ? $arrival(slow,$pin) > $extreme_time : $arrival(slow,$pin) < $extreme_time)} {
        set extreme $pin
        set extreme_time $arrival(slow,$pin)
        set extreme_net $name
      }
    }
  }

  # Candidate nets with the arrival at their loads
  set candidates {}
  foreach net $order {
    set name [$net getName]
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || $loads($name) >= $fanout_limit
        || [[[$driver getInst] getMaster] findMTerm GCLK] != "NULL"} {
      continue
    }
    set times {}
    foreach iterm $sinks($name) {
      set pin [pin_name $iterm]
      if {[info exists arrival(slow,$pin)]} {
        lappend times $arrival(slow,$pin)
      }
    }
    foreach child $children($name) {
      set pin [pin_name [lindex $child 0]]
      if {[info exists arrival(slow,$pin)]} {
        lappend times $arrival(slow,$pin)
      }
    }
    if {$times != {}} {
      lassign [$driver getAvgXY] - x y
      lappend candidates [list $net [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}] $x $y]
    }
  }

  # Walk up from the extreme sink through up to four branches, and try the
  # move that promises the most
  set name $extreme_net
  set best ""
  set best_error [expr {abs($extreme_time - $target) - 0.02}]
  for {set level 0} {$level < 4 && [dict exists $parent_of $name]} {incr level} {
    lassign [dict get $parent_of $name] iterm parent
    if {[[$iterm getInst] isDoNotTouch]} {
      break
    }
    set pin [pin_name $iterm]
    set below [subtree $name]
    lassign [$iterm getAvgXY] - x y
    foreach candidate $candidates {
      lassign $candidate other mean other_x other_y
      set other_name [$other getName]
      if {$other_name == $parent || $domain($other_name) != $domain($parent) || $other_name in $below
          || (abs($other_x - $x) + abs($other_y - $y)) / double($microns) > 400.0} {
        continue
      }
      set error [expr {abs($extreme_time + $mean - $arrival(slow,$pin) - $target)}]
      if {$error < $best_error} {
        set best [list $iterm $other]
        set best_error $error
      }
    }
    set name $parent
  }
  if {$best == ""} {
    return 0
  }
  lassign $best iterm other
  set from [$iterm getNet]
  $iterm disconnect
  $iterm connect $other
  estimate_parasitics -placement
  sta::find_timing_cmd 1
  measure $root $port $clock_name
  set new_skew [expr {$latest(slow,$root_name) - $earliest(slow,$root_name)}]
  if {$new_skew < $skew - 0.005} {
    puts [format "clock_balance: %s %s sink %s: %s moved, skew %.3f ns" $clock_name $which \
      $extreme [pin_name $iterm] $new_skew]
    return 1
  }
  $iterm disconnect
  $iterm connect $from
  estimate_parasitics -placement
  return 0
}

# Pick the smallest buffer whose output stays within the sizing limits
# below for a load in pF
proc clock_balance::buffer_for {load} {
  foreach {cell limit} {sg13g2_buf_2 0.035 sg13g2_buf_4 0.075 sg13g2_buf_8 0.15} {
    if {$load <= $limit} {
      return $cell
    }
  }
  return sg13g2_buf_16
}

# Delay every branch whose sinks all arrive more than a window before the
# latest sink of the tree by buffer stages, placed at the branch's input.
# Early sinks on a net whose other loads are late go behind a buffer of
# their own, eight at most. A branch is taken at the highest net at which
# it is early as a whole, so that one buffer moves a whole gated subtree.
# The mux selects of the lane output stages are never split from their
# net, since the lane window needs them on one leaf.
proc clock_balance::delay_early {root port clock_name window} {
  variable children
  variable sinks
  variable arrival
  variable latest
  variable fanout_limit
  set order [measure $root $port $clock_name]
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set limit [expr {$latest(slow,[$root getName]) - $window}]
  set shifted [dict create]
  set added 0
  foreach net $order {
    set name [$net getName]
    if {[dict exists $shifted $name]} {
      foreach child $children($name) {
        dict set shifted [[lindex $child 1] getName] 1
      }
      continue
    }
    foreach child $children($name) {
      lassign $child iterm child_net
      set child_name [$child_net getName]
      if {[[$iterm getInst] isDoNotTouch] || ![info exists latest(slow,$child_name)]
          || $latest(slow,$child_name) >= $limit || $latest(slow,$child_name) < -1e8} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      for {set stage 0} {$stage < [stages_for [expr {$limit + $window / 2.0 - $latest(slow,$child_name)}]]} {incr stage} {
        buffer_pin $iterm sg13g2_buf_2 [expr {$x / double($microns)}] [expr {$y / double($microns)}]
        incr added
      }
      dict set shifted $child_name 1
    }
    set early {}
    set early_latest -1e9
    foreach iterm $sinks($name) {
      set pin [pin_name $iterm]
      if {[[$iterm getMTerm] getName] == "S"} {
        set early {}
        break
      }
      if {[info exists arrival(slow,$pin)] && $arrival(slow,$pin) < $limit} {
        lassign [$iterm getAvgXY] - x y
        lappend early [list $iterm $x $y]
        set early_latest [expr {max($early_latest, $arrival(slow,$pin))}]
      }
    }
    if {$early == {}} {
      continue
    }
    set count [stages_for [expr {$limit + $window / 2.0 - $early_latest}]]
    set early [lsort -real -index 1 $early]
    set groups [expr {int(ceil([llength $early] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $early] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $early [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
      set y [expr {[::tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members])}]
      set load 0.0
      foreach member $members {
        lassign $member iterm member_x member_y
        set load [expr {$load + 0.004 + (abs($member_x - $x) + abs($member_y - $y)) / double($microns) * 1.6e-4}]
      }
      set scratch [odb::dbNet_create $block clock_early_scratch]
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $scratch
      }
      set inst [buffer_net $scratch [buffer_for $load] [expr {$x / $microns}] [expr {$y / $microns}] clock_early]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $net
      odb::dbNet_destroy $scratch
      incr added
      for {set stage 1} {$stage < $count} {incr stage} {
        buffer_pin [$inst findITerm A] sg13g2_buf_2 [expr {$x / $microns}] [expr {$y / $microns}]
        incr added
      }
    }
  }
  puts [format "clock_balance: %s %d buffer stages ahead of branches earlier than %.3f ns" $clock_name $added $limit]
  return $added
}

# Buffer stages for a delay in ns, at least one. A buf_2 driving one
# clock pin takes about 0.13 ns at slow in the kit's Liberty, and wire adds
# to it, so the count errs short.
proc clock_balance::stages_for {delay} {
  return [expr {max(1, int(floor($delay / 0.18)))}]
}

# Put a buffer between one load pin and its net
proc clock_balance::buffer_pin {iterm cell x y} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set net [$iterm getNet]
  set scratch [odb::dbNet_create $block clock_early_scratch]
  $iterm disconnect
  $iterm connect $scratch
  set inst [buffer_net $scratch $cell $x $y clock_early]
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $net
  odb::dbNet_destroy $scratch
  return $inst
}

# Find the tree roots
set clock_balance_start [clock seconds]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set bunch_root [[[$block findInst u_pad_bunch_clk] findITerm p2c] getNet]
set core_root [[[$block findInst u_core.u_clocks.u_core_clock_mux.u_cell] findITerm X] getNet]
set spi_root [[[$block findInst u_core.u_clocks.u_spi_clock_mux.u_cell] findITerm X] getNet]
set clock_trees [list clk_bunch bunch_clk $bunch_root clk_core core_clk $core_root clk_spi spi_sclk $spi_root]

# Size the trees before balancing, since sizes change the arrivals
foreach {clock_name port root} $clock_trees {
  clock_balance::split_wide_nets $root
  clock_balance::size_for_load $root
}
estimate_parasitics -placement

# Split long clock wires that carry the latest sinks. A trunk from a root
# buffer to the tree builder's root at mid-core is a bare wire of over 1 mm.
set long_wire 600
sta::find_timing_cmd 1
foreach {clock_name port root} $clock_trees {
  clock_balance::report $root $port $clock_name before
  set order [clock_balance::measure $root $port $clock_name]
  set late [expr {$clock_balance::latest(slow,[$root getName]) - 0.6}]
  foreach net $order {
    set driver [$net getFirstOutput]
    set rule [$net getNonDefaultRule]
    if {$driver == "NULL" || $clock_balance::latest(slow,[$net getName]) < $late
        || $rule != "NULL" && [$rule getName] == "clock_trunk"} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set load_points {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend load_points [lrange [$iterm getAvgXY] 1 2]
      }
    }
    set center_x [expr {[::tcl::mathop::+ {*}[lmap point $load_points {lindex $point 0}]] / double([llength $load_points])}]
    set center_y [expr {[::tcl::mathop::+ {*}[lmap point $load_points {lindex $point 1}]] / double([llength $load_points])}]
    set length [expr {(abs($center_x - $driver_x) + abs($center_y - $driver_y)) / double($microns)}]
    set spread 0.0
    foreach point $load_points {
      lassign $point x y
      set spread [expr {max($spread, (abs($x - $center_x) + abs($y - $center_y)) / double($microns))}]
    }
    if {$length < $long_wire || $spread > $length / 4.0} {
      continue
    }
    set repeater [clock_balance::buffer_net $net sg13g2_buf_16 \
      [expr {($driver_x + $center_x) / 2.0 / $microns}] [expr {($driver_y + $center_y) / 2.0 / $microns}] \
      clock_balance_repeater]
    puts [format "clock_balance: %s repeater %s halfway along %s (%.0f um)" \
      $clock_name [$repeater getName] [$net getName] $length]
  }
}
# Repeat the long wires of the core and SPI trees. The bunch tree's
# repeaters are placed with its trunk. Repeaters on its far loads too took
# the latest bunch sink from 3.63 to 3.74 ns (5% late derate) on a trial
# of r10's placement, against the 3.5 ns limit.
foreach {clock_name port root} $clock_trees {
  if {$clock_name != "clk_bunch"} {
    clock_balance::repeat_far_loads $root 450.0
  }
}
estimate_parasitics -placement
puts "clock_balance: repeaters placed after [expr {[clock seconds] - $clock_balance_start}] s"

# Aim each tree at the middle of its sinks' arrivals, and move the branches
# toward it. No
# delay cell is added: a branch is only hung from another net of its tree.
foreach {clock_name port root} $clock_trees {
  sta::find_timing_cmd 1
  clock_balance::measure $root $port $clock_name
  set name [$root getName]
  set balance_target($clock_name) [expr {($clock_balance::latest(slow,$name) + $clock_balance::earliest(slow,$name)) / 2.0}]
}
foreach kind {unit unit inner leaf} {
  foreach {clock_name port root} $clock_trees {
    sta::find_timing_cmd 1
    clock_balance::measure $root $port $clock_name
    set name [$root getName]
    set skew_before [expr {$clock_balance::latest(slow,$name) - $clock_balance::earliest(slow,$name)}]
    set moves [clock_balance::rehang $root $port $clock_name $balance_target($clock_name) $kind]
    if {$moves == {}} {
      continue
    }
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    clock_balance::check_moves $root $port $clock_name $balance_target($clock_name) $moves
    estimate_parasitics -placement

    # Take the whole pass back if the tree's skew grew by more than 20 ps,
    # since a move also loads the net that it joins
    sta::find_timing_cmd 1
    clock_balance::measure $root $port $clock_name
    set skew_after [expr {$clock_balance::latest(slow,$name) - $clock_balance::earliest(slow,$name)}]
    if {$skew_after > $skew_before + 0.02} {
      foreach move $moves {
        lassign $move iterm from to
        if {[$iterm getNet] == $to} {
          $iterm disconnect
          $iterm connect $from
        }
      }
      estimate_parasitics -placement
      puts [format "clock_balance: %s %s pass taken back, skew %.3f ns against %.3f ns" \
        $clock_name $kind $skew_after $skew_before]
    }
  }
  puts "clock_balance: ${kind}s done after [expr {[clock seconds] - $clock_balance_start}] s"
}

# Delay the early branches by buffer stages until every sink arrives
# within the window of the latest. Moving branches cannot close the gap
# between sinks on the roots and sinks below two gate levels.
set windows {clk_bunch 0.4 clk_core 0.45 clk_spi 0.45}
foreach {clock_name port root} $clock_trees {
  for {set round 0} {$round < 10} {incr round} {
    sta::find_timing_cmd 1
    if {[clock_balance::delay_early $root $port $clock_name [dict get $windows $clock_name]] == 0} {
      break
    }
    estimate_parasitics -placement
  }
  puts "clock_balance: $clock_name early branches done after [expr {[clock seconds] - $clock_balance_start}] s"
}

# Work on the latest and the earliest sink in turn while that shrinks the
# skew
foreach {clock_name port root} $clock_trees {
  set stalled 0
  for {set round 0} {$round < 8 && $stalled < 2} {incr round} {
    set which [expr {$round % 2 ? "early" : "late"}]
    sta::find_timing_cmd 1
    if {[clock_balance::fix_extreme $root $port $clock_name $which]} {
      set stalled 0
    } else {
      incr stalled
    }
  }
  puts "clock_balance: $clock_name extremes done after [expr {[clock seconds] - $clock_balance_start}] s"
}

# Split any net that the moves left over the fanout limit, and report
# the balanced trees
foreach {clock_name port root} $clock_trees {
  clock_balance::split_wide_nets $root
}
estimate_parasitics -placement
sta::find_timing_cmd 1
foreach {clock_name port root} $clock_trees {
  clock_balance::report $root $port $clock_name after
  set most 0
  foreach net [clock_balance::walk $root] {
    set most [expr {max($most, $clock_balance::loads([$net getName]))}]
  }
  puts "clock_balance: $clock_name most loads on a clock net $most"
}
puts "clock_balance: done after [expr {[clock seconds] - $clock_balance_start}] s"
