# Bunch clock trunk to the east region
# The output unit's bunch side, the lane encoder and the queue's flush
# synchronizers lie 2.2 mm east of the bunch clock pad. In the tree builder's
# own tree they came 12 levels and 3.27 ns after the pad at slow, and the
# balancing step then delayed every other sink toward them. A chain of strong
# buffers along the middle of the core takes their clock straight east, and
# the tree builder builds only their local tree at its end.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set pad_pin [[$block findInst u_pad_bunch_clk] findITerm p2c]
set root [$pad_pin getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Take the root's loads east of the link FIFOs and 400 um beyond them
set links_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set links_right [expr {max($links_right, [[$inst getBBox] xMax])}]
  }
}
set east_edge [expr {$links_right + 400 * $microns}]
set loads {}
set x_sum 0.0
set y_sum 0.0
foreach iterm [$root getITerms] {
  if {$iterm == $pad_pin} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  if {[$box xMin] < $east_edge} {
    continue
  }
  lappend loads $iterm
  set x_sum [expr {$x_sum + [$box xMin]}]
  set y_sum [expr {$y_sum + [$box yMin]}]
}
if {$loads == {}} {
  utl::error FLW 941 "No bunch clock loads east of [expr {$east_edge / $microns}] um."
}
set end_x [expr {$x_sum / [llength $loads]}]
set end_y [expr {$y_sum / [llength $loads]}]

# Space the buffers evenly from the pad to the loads' centre, at most 500 um
# apart
set pad_box [$pad_pin getBBox]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set start_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages [expr {int(ceil($length / (500.0 * $microns)))}]
set net $root
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set buffer [odb::dbInst_create $block $buffer_master "bunch_trunk_$stage"]
  set output [odb::dbNet_create $block "bunch_trunk_$stage"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($start_x + $fraction * ($end_x - $start_x))}] \
    [expr {int($start_y + $fraction * ($end_y - $start_y))}]
  $buffer setPlacementStatus PLACED
  set net $output
}

# Move the loads to the trunk's end
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
global_connect
puts "Bunch trunk: $stages buffers over [format %.0f [expr {$length / $microns}]] um to [llength $loads] loads"
