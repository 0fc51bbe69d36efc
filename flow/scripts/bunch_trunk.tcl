# Bunch clock trunk

namespace eval bunch_trunk {
  variable buffer_cell sg13g2_buf_16
  variable spacing 450.0
  variable west_levels 2
  variable east_levels 1
  variable nodes
  variable children
  variable instances {}
  variable trunk_nets {}
  variable tap_nets {}
  variable tap_points {}
}

# Add a node of the trunk's topology at a point in microns
proc bunch_trunk::node {name x y parent} {
  variable nodes
  variable children
  set nodes($name) [list $x $y $parent]
  set children($name) {}
  if {$parent != ""} {
    lappend children($parent) $name
  }
}

# Split a span of a channel level into a binary tree of taps
proc bunch_trunk::split_span {parent prefix x_low x_high y levels} {
  variable tap_points
  set middle [expr {($x_low + $x_high) / 2.0}]
  node $prefix $middle $y $parent
  if {$levels == 0} {
    lappend tap_points $prefix
    return
  }
  split_span $prefix ${prefix}_0 $x_low $middle $y [expr {$levels - 1}]
  split_span $prefix ${prefix}_1 $middle $x_high $y [expr {$levels - 1}]
}

proc bunch_trunk::length {from to} {
  variable nodes
  lassign $nodes($from) x1 y1
  lassign $nodes($to) x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Fewest buffers from a node down to its deepest tap, one per edge at least
# and one per spacing of wire
proc bunch_trunk::need {name} {
  variable children
  variable spacing
  set most 0
  foreach child $children($name) {
    set edge [expr {max(1, int(ceil([length $name $child] / $spacing)))}]
    set most [expr {max($most, $edge + [need $child])}]
  }
  return $most
}

proc bunch_trunk::place_buffer {name x y} {
  variable buffer_cell
  variable instances
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set inst [odb::dbInst_create $block $master $name]
  set x_dbu [expr {round($x * $microns - [$master getWidth] / 2.0)}]
  set y_dbu [expr {round($y * $microns - [$master getHeight] / 2.0)}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
  lappend instances $inst
  return $inst
}

proc bunch_trunk::new_net {name} {
  variable trunk_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  lappend trunk_nets $net
  return $net
}

# Build the buffers below a node. Every path to a tap gets the same number
# of buffers, so the shorter edges take their spare buffers closer together.
proc bunch_trunk::build {name net budget} {
  variable children
  variable nodes
  variable spacing
  variable tap_nets
  lassign $nodes($name) x y
  if {$children($name) == {}} {
    lappend tap_nets $net
    return
  }
  foreach child $children($name) {
    lassign $nodes($child) child_x child_y
    set below [need $child]
    set count [expr {$budget - $below}]
    set driven $net
    for {set index 1} {$index <= $count} {incr index} {
      set fraction [expr {double($index) / $count}]
      set buffer_name clock_bunch_trunk_${child}_$index
      set inst [place_buffer $buffer_name \
        [expr {$x + ($child_x - $x) * $fraction}] [expr {$y + ($child_y - $y) * $fraction}]]
      [$inst findITerm A] connect $driven
      set driven [new_net ${buffer_name}_net]
      [$inst findITerm X] connect $driven
    }
    build $child $driven $below
  }
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the core side of the bunch clock pad
set bunch_port [$block findBTerm bunch_clk]
set bunch_pin "NULL"
foreach iterm [[$bunch_port getNet] getITerms] {
  set pin [[$iterm getInst] findITerm p2c]
  if {$pin != "NULL"} {
    set bunch_pin $pin
  }
}
if {$bunch_pin == "NULL"} {
  error "bunch_trunk: bunch_clk reaches no input pad"
}
set bunch_root [$bunch_pin getNet]
lassign [$bunch_pin getAvgXY] - pad_x pad_y

# Collect the loads of the pad and the SRAMs that the tree reaches below
set bunch_loads {}
set fifo_macros {}
set nets [list $bunch_root]
while {$nets != {}} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {$net == $bunch_root} {
      lappend bunch_loads $iterm
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] == "BLOCK"} {
      lappend fifo_macros $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend nets [$out getNet]
        }
      }
    } elseif {[$master findMTerm GCLK] != "NULL" && [[$iterm getMTerm] getName] == "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set by_name [dict create]
foreach macro $fifo_macros {
  dict set by_name [$macro getName] $macro
}
set fifo_macros [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]

# Find the channels between the pin edges of facing FIFO rows: a row in MX
# with pins on top below a row in R0 with pins at the bottom
set channels {}
set fifo_east [$core xMin]
set fifo_west [$core xMax]
foreach lower $fifo_macros {
  set box [$lower getBBox]
  set fifo_east [expr {max($fifo_east, [$box xMax])}]
  set fifo_west [expr {min($fifo_west, [$box xMin])}]
  if {[$lower getOrient] != "MX"} {
    continue
  }
  set nearest ""
  foreach upper $fifo_macros {
    set above [$upper getBBox]
    if {[$upper getOrient] == "R0" && [$above yMin] >= [$box yMax]
        && [$above xMin] < [$box xMax] && [$above xMax] > [$box xMin]
        && ($nearest == "" || [$above yMin] < $nearest)} {
      set nearest [$above yMin]
    }
  }
  if {$nearest != ""} {
    lappend channels [expr {([$box yMax] + $nearest) / 2.0 / $microns}]
  }
}
set channels [lsort -real -unique $channels]
if {$channels == {}} {
  error "bunch_trunk: no channel between FIFO rows found"
}
set fifo_east [expr {$fifo_east / double($microns)}]
set fifo_west [expr {$fifo_west / double($microns)}]
set core_east [expr {[$core xMax] / double($microns)}]
set core_west [expr {[$core xMin] / double($microns)}]
puts "bunch_trunk: [llength $fifo_macros] FIFO macros from x $fifo_west to $fifo_east um, channels at y [join $channels {, }] um"

# Pick the channel nearest the pad for the trunk. The spine that joins the
# channel levels runs north and south just east of the FIFO columns, where
# no macro blocks Metal4.
set trunk_y [lindex $channels 0]
foreach y $channels {
  if {abs($y - $pad_y / double($microns)) < abs($trunk_y - $pad_y / double($microns))} {
    set trunk_y $y
  }
}
set spine_x [expr {$fifo_east + 20.0}]
set east_x [expr {$spine_x + 20.0}]
puts [format "bunch_trunk: trunk along y %.1f um to the spine at x %.1f um" $trunk_y $spine_x]

# Lay out the topology: the spine's center, one branch point per channel
# level, a binary tree of taps west along each channel and east of the spine
bunch_trunk::node center $spine_x $trunk_y ""
set level 0
foreach y $channels {
  bunch_trunk::node level$level $spine_x $y center
  bunch_trunk::split_span level$level west$level $core_west $fifo_east $y $bunch_trunk::west_levels
  bunch_trunk::split_span level$level east$level $east_x $core_east $y $bunch_trunk::east_levels
  incr level
}

# Run the trunk from the pad along the channel to the spine's center
set lead_count [expr {max(1, int(ceil(($spine_x - $core_west) / $bunch_trunk::spacing)))}]
set driven $bunch_root
for {set index 0} {$index <= $lead_count} {incr index} {
  set x [expr {$core_west + 10.0 + ($spine_x - $core_west - 10.0) * $index / double($lead_count)}]
  set y [expr {$index == 0 ? $pad_y / double($microns) : $trunk_y}]
  set inst [bunch_trunk::place_buffer clock_bunch_trunk_lead_$index $x $y]
  [$inst findITerm A] connect $driven
  set driven [bunch_trunk::new_net clock_bunch_trunk_lead_${index}_net]
  [$inst findITerm X] connect $driven
}
bunch_trunk::build center $driven [bunch_trunk::need center]

# Feed the test clock muxes of the core and SPI trees from a branch of
# their own that leaves the pad beside the trunk. In shift mode their trees
# then start about as early as the bunch trunk's taps do, rather than
# behind a bunch leaf and its balancing.
set mux_inputs {}
foreach source {u_core.u_clocks.u_core_clock_mux.u_cell u_core.u_clocks.u_spi_clock_mux.u_cell} {
  set pin [[$block findInst $source] findITerm A1]
  if {[$pin getNet] == $bunch_root} {
    lappend mux_inputs $pin
  }
}
set mux_x 0.0
set mux_y 0.0
foreach pin $mux_inputs {
  lassign [$pin getAvgXY] - x y
  set mux_x [expr {$mux_x + $x / double($microns) / [llength $mux_inputs]}]
  set mux_y [expr {$mux_y + $y / double($microns) / [llength $mux_inputs]}]
}
if {$mux_inputs != {}} {
  set corner_x [expr {$core_west + 10.0}]
  set corner_y [expr {min(max($mux_y, [$core yMin] / double($microns) + 10.0), [$core yMax] / double($microns) - 10.0)}]
  set start_y [expr {$pad_y / double($microns)}]
  set length [expr {abs($corner_y - $start_y) + abs($mux_x - $corner_x)}]
  set count [expr {max(1, int(ceil($length / $bunch_trunk::spacing)))}]
  set driven $bunch_root
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= abs($corner_y - $start_y)} {
      set x $corner_x
      set y [expr {$start_y + ($corner_y > $start_y ? $along : -$along)}]
    } else {
      set x [expr {$corner_x + ($mux_x > $corner_x ? 1 : -1) * ($along - abs($corner_y - $start_y))}]
      set y $corner_y
    }
    set inst [bunch_trunk::place_buffer clock_bunch_test_$index $x $y]
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    [$inst findITerm A] connect $driven
    set driven [bunch_trunk::new_net clock_bunch_test_${index}_net]
    [$inst findITerm X] connect $driven
  }
  foreach pin $mux_inputs {
    $pin disconnect
    $pin connect $driven
  }
  set remaining {}
  foreach iterm $bunch_loads {
    if {$iterm ni $mux_inputs} {
      lappend remaining $iterm
    }
  }
  set bunch_loads $remaining
  puts [format "bunch_trunk: test clock muxes fed by %d buffers over %.0f um from the pad" $count $length]
}

# Move every load of the pad to its nearest tap
set tap_load_count [dict create]
foreach iterm $bunch_loads {
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_distance 1e12
  foreach tap $bunch_trunk::tap_points net $bunch_trunk::tap_nets {
    lassign $bunch_trunk::nodes($tap) tap_x tap_y
    set distance [expr {abs($x / double($microns) - $tap_x) + abs($y / double($microns) - $tap_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr tap_load_count [$best getName]
}
foreach tap $bunch_trunk::tap_points net $bunch_trunk::tap_nets {
  lassign $bunch_trunk::nodes($tap) tap_x tap_y
  set loads [expr {[dict exists $tap_load_count [$net getName]] ? [dict get $tap_load_count [$net getName]] : 0}]
  puts [format "bunch_trunk: tap %s at (%.0f, %.0f) um, %d loads" $tap $tap_x $tap_y $loads]
}

# Drop taps that took no load, and their buffer
set kept {}
foreach net $bunch_trunk::tap_nets {
  if {[dict exists $tap_load_count [$net getName]]} {
    lappend kept $net
  } else {
    set driver [[$net getFirstOutput] getInst]
    set bunch_trunk::instances [lsearch -all -inline -not -exact $bunch_trunk::instances $driver]
    set bunch_trunk::trunk_nets [lsearch -all -inline -not -exact $bunch_trunk::trunk_nets $net]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
set bunch_trunk::tap_nets $kept

# Route the trunk on wide wires
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
foreach net $bunch_trunk::trunk_nets {
  if {[lsearch -exact $bunch_trunk::tap_nets $net] < 0} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  }
}
puts "bunch_trunk: [llength $bunch_trunk::instances] buffers, [llength $bunch_trunk::tap_nets] taps, [bunch_trunk::need center] buffers from the spine to each tap and [expr {$lead_count + 1}] ahead of it"
