# Clock trees and the timing repair after them
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on Metal4 rather than with the platform's clock
# estimate, which has four times Metal4's resistance
set_wire_rc -clock -layer Metal4

# Build the trees
repair_clock_inverters
clock_tree_synthesis {*}$::env(CTS_ARGS)

# Let cells that fell inside a triplication fence stay there while the fence
# stays under 75% full and is at least four times as wide as the cell, so
# that its rows keep a gap for it. The legalizer keeps other cells out of
# fences, and moving 1,600 tree buffers out pushed logic aside by up to
# 470 um. Repair buffers join no group either and need the same.
proc keep_in_fences {} {
  set block [ord::get_db_block]
  set fence_boxes {}
  set fence_room [dict create]
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set used 0.0
    foreach member [$group getInsts] {
      set master [$member getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    foreach box [$region getBoundaries] {
      lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
      dict set fence_room $group [expr {0.75 * ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) - $used}]
    }
  }
  set fenced 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] getType] != "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    foreach fence $fence_boxes {
      lassign $fence x1 y1 x2 y2 group
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        if {[dict get $fence_room $group] >= $area && 4 * ([$box xMax] - [$box xMin]) <= $x2 - $x1} {
          $group addInst $inst
          dict set fence_room $group [expr {[dict get $fence_room $group] - $area}]
          incr fenced
        }
        break
      }
    }
  }
  puts "Cells kept inside fences: $fenced"
}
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
estimate_parasitics -placement

# Balance the trees: repeaters on long trunks, late gates hoisted, delay on
# early branches
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# Report the trees before repair
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -min

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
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
report_metrics 4 "cts final"

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
