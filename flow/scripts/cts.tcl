# Clock trees and the timing repair after them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires per corner with the values that matched the
# extracted insertion of route-3's bunch tree (mean error under 20 ps at
# both corners). Metal4's own values read 131 ps short at slow.
set_wire_rc -clock -corner slow -resistance 1.4E-03 -capacitance 1.6E-04
set_wire_rc -clock -corner fast -resistance 0.8E-03 -capacitance 1.6E-04

source $::env(FLOW_SCRIPTS)/fence_new_cells.tcl

# Build the bunch trunk from the pad to its taps
repair_clock_inverters
source $::env(FLOW_SCRIPTS)/bunch_trunk.tcl

# List the nets that get a tree: the bunch taps, the core and SPI roots,
# and every net behind a clock gate or an inverter below them. Without the
# list the tree builder buffers the trunk again.
proc gated_nets_below {nets} {
  set found {}
  while {$nets != {}} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[$master findMTerm GCLK] != "NULL" && [[$iterm getMTerm] getName] == "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_inv_* [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  # Sort by name: the handles' text holds memory addresses, and sorting by
  # it gave another tree order, and another tree, in every run
  set by_name [dict create]
  foreach net $found {
    dict set by_name [$net getName] $net
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}
set block [ord::get_db_block]
set tree_roots $bunch_trunk::tap_nets
foreach source {u_core.u_clocks.u_core_clock_mux.u_cell u_core.u_clocks.u_spi_clock_mux.u_cell} {
  lappend tree_roots [[[$block findInst $source] findITerm X] getNet]
}
set gated_nets [gated_nets_below $tree_roots]

# Hang the registers of each net that also drives clock gates two buffer
# stages below it, so that they are clocked about a gate's delay (0.3 to
# 0.4 ns at slow) after the gates and meet the registers behind the gates.
# The gates stay on the net itself. With a unit gate above the copies'
# gates, the same split at the unit's gated net lines up its registers with
# the copies' registers one level down. Registers spread over more than
# 700 um (half perimeter) are left alone: the tree builder gave the core
# root's 124 registers a second tree of six levels, 3 ns deep, on a trial.
proc hang_registers_below {net stages spread} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set gates 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] findMTerm GCLK] != "NULL"} {
      incr gates
    } else {
      lappend registers $iterm
    }
  }
  if {$gates == 0 || $registers == {}} {
    return {}
  }
  set x 0.0
  set y 0.0
  set box [list 1e12 1e12 -1e12 -1e12]
  foreach iterm $registers {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $registers])}]
    set y [expr {$y + $pin_y / double([llength $registers])}]
    lassign $box x1 y1 x2 y2
    set box [list [expr {min($x1, $pin_x)}] [expr {min($y1, $pin_y)}] [expr {max($x2, $pin_x)}] [expr {max($y2, $pin_y)}]]
  }
  lassign $box x1 y1 x2 y2
  if {($x2 - $x1 + $y2 - $y1) / double($microns) > $spread} {
    return {}
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set driven $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name "clock_register_stage_[llength [$block getInsts]]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $driven
    set driven [odb::dbNet_create $block ${name}_net]
    $driven setSigType CLOCK
    [$inst findITerm X] connect $driven
  }
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $driven
  }
  return $driven
}
set register_nets {}
foreach net $gated_nets {
  lappend register_nets {*}[hang_registers_below $net 2 700]
}
puts "Register branches hung below gated nets: [llength $register_nets]"

# Leave the nets that clock only SRAMs to their gates, which drive the
# SRAM's clock pin without a leaf stage
set sram_nets 0
set tree_nets {}
foreach net [concat $gated_nets $register_nets] {
  set macros 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] getType] == "BLOCK"} {
        incr macros
      } else {
        incr others
      }
    }
  }
  if {$macros > 0 && $others == 0} {
    incr sram_nets
  } else {
    lappend tree_nets [$net getName]
  }
}
puts "Nets that clock only SRAMs, left to their gates: $sram_nets"
puts "Clock nets for the tree builder: [llength $tree_nets]"

# Build the trees
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [join $tree_nets]
# Join every new cell's supply pins before the trunk buffers are marked
# do-not-touch: the database refuses to connect a marked cell, and route-16
# reached its end with the 53 trunk buffers' supply pins on no net.
global_connect
foreach inst $bunch_trunk::instances {
  $inst setDoNotTouch 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Remove the tree buffers that a move left without a load, up to a net
proc remove_unloaded {net stop} {
  while {$net != $stop && [load_count $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [[$driver getInst] isDoNotTouch]
        || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set input [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    set net $input
  }
}

# Take the core tree's SRAM clock pins from their leaf buffers to the net
# of the gate above them, so that they are clocked a leaf stage ahead of
# the registers. Port A of the link FIFOs stays with the write side's
# registers on the bunch tree.
set core_tree_nets [dict create]
set nets [list [[[$block findInst u_core.u_clocks.u_core_clock_mux.u_cell] findITerm X] getNet]]
while {$nets != {}} {
  set nets [lassign $nets net]
  if {$net == "NULL"} {
    continue
  }
  dict set core_tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)} [$master getName]]} {
      lappend nets [output_net $inst]
    } elseif {[$master findMTerm GCLK] != "NULL" && [[$iterm getMTerm] getName] == "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set sram_pins_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match "*CLK" [[$iterm getMTerm] getName]] || $net == "NULL"
        || ![dict exists $core_tree_nets [$net getName]]} {
      continue
    }
    set above $net
    while {1} {
      set driver [$above getFirstOutput]
      if {$driver == "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]
          || [[$driver getInst] isDoNotTouch]} {
        break
      }
      set above [[[$driver getInst] findITerm A] getNet]
    }
    if {$above == $net || $driver == "NULL" || [[[$driver getInst] getMaster] findMTerm GCLK] == "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $above
    remove_unloaded $net $above
    incr sram_pins_moved
  }
}
puts "SRAM clock pins moved to their gate's net: $sram_pins_moved"

# Hang the gates of those SRAM pins from the highest buffered net of their
# unit's subtree that has room, so that the pins come ahead of the
# registers, whose paths pass a gate and a leaf stage more
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match "*CLK" [[$iterm getMTerm] getName]] && $net != "NULL"
        && [dict exists $core_tree_nets [$net getName]] && [$net getFirstOutput] != "NULL"} {
      set gate [[$net getFirstOutput] getInst]
      if {[[$gate getMaster] findMTerm GCLK] != "NULL"} {
        lappend sram_gates $gate
      }
    }
  }
}
set sram_gates_hung 0
set by_name [dict create]
foreach gate $sram_gates {
  dict set by_name [$gate getName] $gate
}
set sram_gates [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
foreach gate $sram_gates {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set chain {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [[$driver getInst] isDoNotTouch]
        || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  if {$driver == "NULL" || [[[$driver getInst] getMaster] findMTerm GCLK] == "NULL"} {
    continue
  }
  set best [$clock_pin getNet]
  foreach net $chain {
    if {[load_count $net] < 8} {
      set best $net
    }
  }
  if {$best != [$clock_pin getNet]} {
    set old [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $best
    remove_unloaded $old $best
    incr sram_gates_hung
  }
}
puts "SRAM clock gates hung higher in their subtree: $sram_gates_hung of [llength $sram_gates]"

# Put the five lane output stages on one leaf buffer of their own, fed
# from the net above the leaf of the first, so that lane_clk and
# lane_data switch on one edge
set lane_selects {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_core\.u_output\.u_lanes\.g_lane\[[0-3]\]\.u_output\.u_select\.u_cell$} $name]
      || $name == "u_core.u_output.u_lanes.u_clock_output.u_select.u_cell"} {
    lappend lane_selects [$inst findITerm S]
  }
}
if {[llength $lane_selects] != 5} {
  error "cts: found [llength $lane_selects] lane output stages, not 5"
}
set lane_leaf [[lindex $lane_selects 0] getNet]
set lane_driver [[$lane_leaf getFirstOutput] getInst]
set lane_feed [expr {[regexp {^sg13g2_buf_} [[$lane_driver getMaster] getName]] && ![$lane_driver isDoNotTouch]
  ? [[$lane_driver findITerm A] getNet] : $lane_leaf}]
set x 0.0
set y 0.0
foreach select $lane_selects {
  lassign [$select getAvgXY] - pin_x pin_y
  set x [expr {$x + $pin_x / 5.0}]
  set y [expr {$y + $pin_y / 5.0}]
}
set master [[ord::get_db] findMaster sg13g2_buf_4]
set lane_buffer [odb::dbInst_create $block $master clock_lane_leaf]
$lane_buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
$lane_buffer setPlacementStatus PLACED
set lane_net [odb::dbNet_create $block clock_lane_leaf_net]
$lane_net setSigType CLOCK
[$lane_buffer findITerm A] connect $lane_feed
[$lane_buffer findITerm X] connect $lane_net
foreach select $lane_selects {
  set old [$select getNet]
  $select disconnect
  $select connect $lane_net
  remove_unloaded $old $lane_feed
}
puts "Lane output stages on [$lane_net getName], fed from [$lane_feed getName]"

source $::env(FLOW_SCRIPTS)/fence_keep.tcl
fence_new_cells
keep_in_fences

# Legalize the tree
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(FLOW_SCRIPTS)/clock_roots.tcl
detailed_placement

# Read the constraints again, now against the built trees
set ::clock_tree_built 1
source $::env(ROC_SDC)
set_propagated_clock [all_clocks]

# Keep the lane window out of the repair. There the clock is the data, which
# crashed repair_timing; the window rests on the pad drivers' placement and
# is judged at sign-off.
set_false_path -to [get_ports {lane_data[*]}]

# Repair SRAM input hold with 0.3 ns to spare, which routing takes back.
# The macros need up to 0.95 ns of hold at slow, and route-3's inputs,
# repaired to 0.08 ns on this stage's estimate, missed by up to 0.28 ns at
# slow and 0.17 ns at fast on the sign-off parasitics. The margin stays in
# the flow's constraints, and the mode constraints of sign-off leave it out.
set_clock_uncertainty -hold 0.35 [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]

# Delay the link and trigger inputs beside their pads. Their data may change
# 2 ns after the bunch_clk pad edge while the capture flops are clocked up to
# 3.5 ns after it, so with the flops' hold and uncertainty each input needs
# about 1.3 ns from the pad at slow. Two delay cells give 1.2 ns there and
# 0.6 ns at fast. They are sized from the insertion limit rather than from
# this stage's estimate, which read 0.5 ns of bunch skew where route-3's
# extraction read 1.1 ns, and hold repair adds what the estimate still asks.
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set input_delays 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match "link_data*" $port] && $port != "trig_in"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad_out [[$iterm getInst] findITerm p2c]
    if {$pad_out == "NULL"} {
      continue
    }
    set box [$pad_out getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $microns)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $microns)}]
    set name [string map {[ _ ] _} $port]
    foreach stage {1 0} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [[$pad_out getNet] getName] \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
        -buffer_name input_delay_${name}_$stage -net_name input_delay_${name}_$stage
      incr input_delays
    }
  }
}
puts "Input delay cells beside the link and trigger pads: $input_delays"
estimate_parasitics -placement

# Balance the trees: tree buffers sized for their load, long wires split,
# branches moved toward the middle arrival
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# Legalize the resized and new tree buffers
fence_new_cells
keep_in_fences
detailed_placement
estimate_parasitics -placement

# Report the trees before repair
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min
source $::env(FLOW_SCRIPTS)/gate_enables.tcl
gate_enables::report 0.3 "before repair"

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
fence_new_cells
keep_in_fences
detailed_placement
estimate_parasitics -placement
report_tns
report_wns

# Repair setup again, until legalizing leaves it met. Legalizing 1,600 hold
# buffers moved cells up to 235 um and took setup from -0.09 to -0.90 ns in
# route-2; each later round moves fewer cells (123 um, -0.62 ns, then 74 um,
# -0.03 ns, in the middle channel, on a trial of route-2's tree).
for {set round 1} {$round <= 4} {incr round} {
  repair_timing_helper -setup
  fence_new_cells
  keep_in_fences
  detailed_placement
  estimate_parasitics -placement
  set slack [worst_slack -max]
  puts "Setup repair round $round: worst slack [format %.3f $slack] ns"
  if {$slack >= 0} {
    break
  }
}
check_placement -verbose

# Report what is left
report_tns
report_wns
report_worst_slack -min
gate_enables::report 0.3 "after repair"
report_metrics 4 "cts final"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
