# Core unit gates at the tree's hub

namespace eval clock_hoist {
  # Enable slack with ideal clocks that a gate needs to move to the array:
  # a base for the gated subtree below it and a cost per mm of distance
  # from the array, which its clock wire and its enable wire both cross.
  # On the placement of 35bb43a a gate beside its unit lost 1.9 to 2.1 ns
  # of slack between ideal and balanced clocks, and a moved gate 0.5 to
  # 0.9 ns more per mm; the setup repair makes up the last 0.4 ns.
  variable slack_base 1.6
  variable slack_per_mm 0.9

  variable enable_spacing 450.0
}

# Drive one load pin through a new signal buffer at a point in microns
proc clock_hoist::buffer_pin {iterm cell x y name} {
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
  set net [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_${index}_net]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# Find the unit gates: the first clock gates below the core root, reached
# through the tree builder's buffers
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core_root [[[$block findInst u_core.u_clocks.u_core_clock_mux.u_cell] findITerm X] getNet]
set parent [dict create]
set unit_gates {}
set nets [list $core_root]
while {$nets != {}} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set below [output_net $inst]
      if {$below != "NULL"} {
        dict set parent [$below getName] $net
        lappend nets $below
      }
    } elseif {[$master findMTerm GCLK] != "NULL" && [[$iterm getMTerm] getName] == "CLK"} {
      lappend unit_gates $inst
    }
  }
}

# Take as hub the lowest tree net above every unit gate. The tree builder
# builds the gates' tree from the middle of the core, so the hub stands
# there, about 1 mm from the root at the north edge.
set hub_path {}
foreach gate $unit_gates {
  set path {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set path [linsert $path 0 $net]
    if {![dict exists $parent [$net getName]]} {
      break
    }
    set net [dict get $parent [$net getName]]
  }
  if {$hub_path == {}} {
    set hub_path $path
  } else {
    set common 0
    while {$common < min([llength $path], [llength $hub_path])
           && [lindex $path $common] == [lindex $hub_path $common]} {
      incr common
    }
    set hub_path [lrange $hub_path 0 [expr {$common - 1}]]
  }
}
set hub [lindex $hub_path end]
lassign [[$hub getFirstOutput] getAvgXY] - hub_x hub_y
puts [format "Core unit gates: %d below %s at (%.0f, %.0f)" [llength $unit_gates] [$hub getName] \
  [expr {$hub_x / double($microns)}] [expr {$hub_y / double($microns)}]]

# Pick the gates whose enables have the slack for the array. The tree
# builder leaves the clocks propagated through trees that are not balanced
# yet (2.3 ns of core skew), so the enables are judged with ideal clocks;
# the constraints are read again after the trees are balanced.
unset_propagated_clock [all_clocks]
estimate_parasitics -placement
set hoisted {}
foreach gate $unit_gates {
  lassign [[$gate findITerm GATE] getAvgXY] - x y
  set distance [expr {(abs($x - $hub_x) + abs($y - $hub_y)) / double($microns)}]
  set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
  set needed [expr {$clock_hoist::slack_base + $clock_hoist::slack_per_mm * $distance / 1000.0}]
  if {$slack >= $needed} {
    lappend hoisted [list $gate [expr {atan2($y - $hub_y, $x - $hub_x)}]]
  } else {
    puts [format "Unit gate %s stays beside its unit: enable slack %.2f ns, %.2f ns needed at %.0f um" \
      [$gate getName] $slack $needed $distance]
  }
}

# Place the array beside the hub in rows of eight gates, ordered by the
# direction of their units, each row behind a buffer of its own
set hoisted [lsort -real -index 1 $hoisted]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set row_height [$gate_master getHeight]
set rows [expr {int(ceil([llength $hoisted] / 8.0))}]
set enable_buffers 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {round($hub_y + ($row - $rows / 2.0) * $row_height)}]
  set x [expr {round($hub_x - 4.5 * [$gate_master getWidth])}]
  set driver [odb::dbInst_create $block $driver_master clock_array_driver_$row]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set row_net [odb::dbNet_create $block clock_array_driver_${row}_net]
  $row_net setSigType CLOCK
  [$driver findITerm A] connect $hub
  [$driver findITerm X] connect $row_net
  set x [expr {$x + [$driver_master getWidth]}]
  foreach entry [lrange $hoisted [expr {$row * 8}] [expr {$row * 8 + 7}]] {
    set gate [lindex $entry 0]
    set clock_pin [$gate findITerm CLK]
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $row_net
    remove_unloaded $old $hub
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set x [expr {$x + [$gate_master getWidth]}]

    # Repeat the enable wire from its driver to the array, the first
    # buffer beside the driver, so that a small gate of the enable logic
    # drives no long wire
    set enable_pin [$gate findITerm GATE]
    lassign [[[$enable_pin getNet] getFirstOutput] getAvgXY] - from_x from_y
    lassign [$enable_pin getAvgXY] - to_x to_y
    set run_x [expr {abs($to_x - $from_x) / double($microns)}]
    set length [expr {$run_x + abs($to_y - $from_y) / double($microns)}]
    set count [expr {int(floor($length / $clock_hoist::enable_spacing))}]
    set points {}
    if {$length < 100.0} {
      set count -1
    }
    for {set index $count} {$index >= 0} {incr index -1} {
      set along [expr {$index == 0 ? min(5.0, $length) : $length * $index / ($count + 1.0)}]
      if {$along <= $run_x} {
        lappend points [list [expr {$from_x / double($microns) + ($to_x > $from_x ? $along : -$along)}] \
          [expr {$from_y / double($microns)}]]
      } else {
        lappend points [list [expr {$to_x / double($microns)}] \
          [expr {$from_y / double($microns) + ($to_y > $from_y ? 1 : -1) * ($along - $run_x)}]]
      }
    }
    set pin $enable_pin
    foreach point $points {
      set buffer [clock_hoist::buffer_pin $pin sg13g2_buf_4 {*}$point clock_array_enable]
      set pin [$buffer findITerm A]
      incr enable_buffers
    }
  }
}
puts "Unit gates in the array: [llength $hoisted] of [llength $unit_gates] in $rows rows, $enable_buffers enable buffers"
estimate_parasitics -placement
