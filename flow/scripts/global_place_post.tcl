# Triplication fences and scan chains
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_left [$core xMin]
set core_bottom [$core yMin]
set microns [$block getDbUnitsPerMicron]

# Group the triplicated units by name: the three copies of a register, the
# three reset synchronizers of a domain and the three synchronizers of a voted
# crossing differ only in their last number
set units {}
foreach modinst [$block getModInsts] {
  set module [[$modinst getMaster] getName]
  if {![regexp {^(roc_tmr_copy|roc_reset_sync|roc_sync)(\$|$)} $module -> kind]} {
    continue
  }
  set name [string map {\\ ""} [$modinst getHierarchicalName]]
  if {![regexp {^(.*\D)(\d+)(\D*)$} $name -> head index tail]} {
    continue
  }
  # A voted crossing numbers its synchronizers in their own instance names
  if {$kind == "roc_sync" && [string first "." $tail] >= 0} {
    continue
  }
  dict set units "$head*$tail" $index $modinst
  dict set unit_kind "$head*$tail" $kind
}

# Fence only whole triples; a register copy or a reset synchronizer outside one is an error
dict for {key copies} $units {
  if {[lsort [dict keys $copies]] == {0 1 2}} {
    continue
  }
  if {[dict get $unit_kind $key] != "roc_sync"} {
    utl::error FLW 931 "Unit $key has copies [lsort [dict keys $copies]], not three."
  }
  dict unset units $key
}

# Keep a list of the areas where no fence may go: the SRAMs with their halo,
# and the blockages
set halo [expr {10 * $microns}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep the largest copies, over 80 um wide, out of the link channels, the
# gaps of over 100 um between FIFO rows. A column of the bunch settings'
# fences filled the middle channel's height at its east end and left 1,824
# gcells over capacity there after 15 rounds of global routing. Keeping all
# columns out of the channels lengthened the read pointers' paths (-4.6 ns
# at placement, against -2.8 ns).
set links_right 0
set channels {}
set fifos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    set box [$inst getBBox]
    set links_right [expr {max($links_right, [$box xMax])}]
    lappend fifos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach lower $fifos {
  lassign $lower x1 - x2 top
  set next_bottom [$core yMax]
  foreach upper $fifos {
    lassign $upper a1 bottom a2
    if {$a1 < $x2 && $x1 < $a2 && $bottom >= $top} {
      set next_bottom [expr {min($next_bottom, $bottom)}]
    }
  }
  if {$next_bottom - $top > 100 * $microns && $next_bottom < [$core yMax]} {
    lappend channels [list [$core xMin] $top $links_right $next_bottom]
  }
}

# Keep fences out of the builder band's mouth between the link FIFOs and the
# output buffers' west edge, where the read buses of all channels enter the
# builder. Three fenced copies of the bunch settings stood there in route-1,
# and detailed routing could not reach their pins through the buses. The
# band is the middle channel's height, east of the FIFOs.
set buffers_left [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    set buffers_left [expr {min($buffers_left, [[$inst getBBox] xMin])}]
  }
}
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom {}
foreach channel $channels {
  lassign $channel - bottom - top
  if {$bottom <= $middle_y && $middle_y < $top} {
    set band_bottom $bottom
    set band_top $top
  }
}
if {$band_bottom == {}} {
  utl::error FLW 930 "No link channel at the middle of the core."
}
lappend taken [list $links_right $band_bottom $buffers_left $band_top]

# East of the mouth, the builder's band is as tall as a column of three
# fences. A column there (the bunch settings in route-2) left 5 gcells over
# capacity where the buses fan out, so fences in the band stand in a row.
set band [list $links_right $band_bottom [$core xMax] $band_top]

# Tell whether a box overlaps any box of a list
proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Tell whether a box lies on one placement row. Rows stop short of the SRAM
# halos by a site or so, which the halo boxes above do not show.
proc inside_row {box} {
  lassign $box x1 y1 x2 y2
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {$y1 == [$row_box yMin] && $x1 >= [$row_box xMin] && $x2 <= [$row_box xMax]} {
      return 1
    }
  }
  return 0
}

# Tell whether a box lies inside the core
proc inside_core {box} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $box x1 y1 x2 y2
  return [expr {$x1 >= [$core xMin] && $y1 >= [$core yMin] && $x2 <= [$core xMax] && $y2 <= [$core yMax]}]
}

# Add cells to a group and spread them over the rows of its box: rows take
# the cells in order of height with an equal share of their width, and each
# row spreads its cells in order of x with the free sites shared out evenly
proc spread_in_box {group insts box} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $box x1 y1 x2 y2
  set rows [expr {($y2 - $y1) / $row_height}]
  set sites [expr {($x2 - $x1) / $site_width}]

  set cells {}
  set total 0
  foreach inst $insts {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set width [expr {[[$inst getMaster] getWidth] / $site_width}]
    lappend cells [list $inst $x $y $width]
    incr total $width
  }
  set share [expr {($total + $rows - 1) / $rows}]
  set row_cells [dict create]
  set row_width [dict create]
  for {set row 0} {$row < $rows} {incr row} {
    dict set row_width $row 0
  }
  set row 0
  foreach cell [lsort -integer -index 2 [lsort -integer -index 1 $cells]] {
    set width [lindex $cell 3]
    if {$row < $rows - 1 && [dict get $row_width $row] > 0 && [dict get $row_width $row] + $width > $share} {
      incr row
    }
    # A wide cell that no longer fits goes to the emptiest row
    set target $row
    if {[dict get $row_width $target] + $width > $sites} {
      foreach other [dict keys $row_width] {
        if {[dict get $row_width $other] < [dict get $row_width $target]} {
          set target $other
        }
      }
    }
    dict lappend row_cells $target $cell
    dict incr row_width $target $width
  }

  dict for {row members} $row_cells {
    set members [lsort -integer -index 1 $members]
    set width 0
    foreach cell $members {
      incr width [lindex $cell 3]
    }
    set free [expr {$sites - $width}]
    if {$free < 0} {
      utl::error FLW 938 "Row $row of [$group getName] holds [expr {$width * $site_width}] of [expr {$x2 - $x1}] DBU."
    }
    set count [llength $members]
    set cursor 0
    set index 0
    foreach cell $members {
      lassign $cell inst - - cell_width
      set gap [expr {$free * ($index + 1) / ($count + 1) - $free * $index / ($count + 1)}]
      set cursor [expr {$cursor + $gap}]
      $inst setLocation [expr {$x1 + $cursor * $site_width}] [expr {$y1 + $row * $row_height}]
      set cursor [expr {$cursor + $cell_width}]
      incr index
    }
  }
}

# Fence each copy in a box of its own. Boxes of one unit stand at least 16 um
# apart, on the site and row grid, so that detailed placement, which keeps
# every cell inside its fence, leaves each copy at least 15 um from its
# siblings. The boxes go as close to the copies' global placement as free
# space allows.
set gap_x [expr {int(ceil(16.0 * $microns / $site_width)) * $site_width}]
set gap_y [expr {int(ceil(16.0 * $microns / $row_height)) * $row_height}]
set fences 0
dict for {key copies} $units {
  # Size the boxes for the largest copy at the placement density, in whole
  # sites and rows. Legalizing empties a fence of every other cell, so a
  # sparser box pushes more logic aside.
  set largest 0
  set widest 0
  set x_sum 0.0
  set y_sum 0.0
  set count 0
  foreach index {0 1 2} {
    set area 0
    foreach inst [[[dict get $copies $index] getMaster] getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      set widest [expr {max($widest, [$master getWidth])}]
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
      incr count
    }
    set largest [expr {max($largest, $area)}]
  }
  set side [expr {sqrt($largest / 0.55)}]
  # Make a box of a small unit, such as a one-bit synchronizer, at least twice
  # as wide as its widest cell, so that a row that holds a flop still takes
  # the buffers that repair adds to the copy later
  set width [expr {int(ceil(max($side, 2 * $widest) / $site_width)) * $site_width}]
  set height [expr {max(3, int(ceil($side / $row_height))) * $row_height}]
  set centre_x [expr {$x_sum / $count}]
  set centre_y [expr {$y_sum / $count}]

  # Search outwards from the copies' centre for three free boxes in a row or a column
  set found {}
  set step [expr {10 * $microns}]
  set rings [expr {max([$core dx], [$core dy]) / $step}]
  for {set ring 0} {$ring < $rings && $found == {}} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && $found == {}} {incr dx} {
      for {set dy -$ring} {$dy <= $ring && $found == {}} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        foreach direction {row column} {
          if {$direction == "row"} {
            set total_x [expr {3 * $width + 2 * $gap_x}]
            set total_y $height
          } else {
            set total_x $width
            set total_y [expr {3 * $height + 2 * $gap_y}]
          }
          set x0 [expr {$centre_x + $dx * $step - $total_x / 2}]
          set y0 [expr {$centre_y + $dy * $step - $total_y / 2}]
          set x0 [expr {$core_left + int(round(($x0 - $core_left) / $site_width)) * $site_width}]
          set y0 [expr {$core_bottom + int(round(($y0 - $core_bottom) / $row_height)) * $row_height}]
          set boxes {}
          foreach index {0 1 2} {
            if {$direction == "row"} {
              set x [expr {$x0 + $index * ($width + $gap_x)}]
              set y $y0
            } else {
              set x $x0
              set y [expr {$y0 + $index * ($height + $gap_y)}]
            }
            lappend boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
          }
          set free 1
          foreach box $boxes {
            if {![inside_core $box] || [overlaps $box $taken]} {
              set free 0
            }
            if {$direction == "column" && [overlaps $box [list $band]]} {
              set free 0
            }
            if {$width > 80 * $microns && [overlaps $box $channels]} {
              set free 0
            }
          }
          if {$free} {
            set found $boxes
            break
          }
        }
      }
    }
  }
  if {$found == {}} {
    utl::error FLW 932 "No room for the fences of $key."
  }

  # Fence each copy and spread its cells evenly over the rows of its box, in
  # the order of their global placement. Packing them row by row from the
  # bottom, as route-1 to route-7 did, filled the lower rows of every box to
  # 95-100% and left the upper ones empty: the bunch settings' copies then
  # held 1,243 of route-3's 2,066 router markers, on Metal2 pin access.
  foreach index {0 1 2} box $found {
    set modinst [dict get $copies $index]
    set name [string map {\\ "" [ _ ] _ . _ / _} [$modinst getHierarchicalName]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $name]
    spread_in_box $group [[$modinst getMaster] getInsts] $box
    lappend taken $box
  }
  incr fences 3
}
puts "Triplication: $fences fences for [dict size $units] units"

# Find the pad of a scan port and its core side pin
proc pad_pin {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set core_pin [[$iterm getInst] findITerm $pin]
    if {$core_pin != "NULL"} {
      return $core_pin
    }
  }
  utl::error FLW 933 "Port $port reaches no pad pin $pin."
}

# Trace a clock pin back through buffers, inverters and clock gates to the
# root of its tree (a clock mux or a pad), counting the inversions
proc clock_root {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver == {}} {
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_inv_*" $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } elseif {$master == "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
  utl::error FLW 934 "Clock of [[$iterm getInst] getName] has no root."
}

# Sort the scan flops by clock tree, falling edge first, and in each tree
# along a serpentine through the die in 40 um stripes
set stripe [expr {40 * $microns}]
set trees {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] == "NULL"} {
    continue
  }
  lassign [clock_root [$inst findITerm CLK]] root inversions
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  lassign [$inst getLocation] x y
  set band [expr {$y / $stripe}]
  set position [expr {$band % 2 ? -$x : $x}]
  dict lappend trees [list $edge $root] [list $band $position $inst $root $edge]
}
set flops {}
foreach key [lsort [dict keys $trees]] {
  puts "Scan tree [lindex $key 1], [lindex $key 0] edge: [llength [dict get $trees $key]] flops"
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $trees $key]]] {
    lappend flops [lrange $entry 2 4]
  }
}

# Find the rising-edge flop of the bunch pad's own tree nearest a pad pin,
# leaving out synchronizer first stages and flops already taken
proc nearest_bunch_flop {pin flops taken} {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance -1
  foreach entry $flops {
    lassign $entry inst root edge
    if {$root != "u_pad_bunch_clk" || $edge != "rise" || [regexp {stage1} [$inst getName]]
        || [dict exists $taken [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  if {$best == {}} {
    utl::error FLW 939 "No bunch clock flop is left for the scan pad at [$pin getName]."
  }
  return $best
}

# Start and end every chain on a flop of the bunch pad's own tree beside its
# scan pads. Those are the only flops whose shift clock insertion is the bunch
# tree's, which the specification caps, and the scan ports' wires stay short.
# Chain 0 keeps the falling-edge flops at its head. Behind a rising-edge flop
# they would shorten the chain's latency by a shift cycle against its length.
set chains 4
set heads {}
set tails {}
set taken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain > 0} {
    set head [nearest_bunch_flop [pad_pin "scan_in\[$chain\]" p2c] $flops $taken]
    dict set taken [[lindex $head 0] getName] 1
    dict set heads $chain $head
  }
  set tail [nearest_bunch_flop [pad_pin "scan_out\[$chain\]" c2p] $flops $taken]
  dict set taken [[lindex $tail 0] getName] 1
  dict set tails $chain $tail
}
set middle {}
foreach entry $flops {
  if {![dict exists $taken [[lindex $entry 0] getName]]} {
    lappend middle $entry
  }
}

# Stitch four chains of equal length. A lockup latch, open while the launching
# clock is low, joins two trees of the same edge; a falling-edge flop may feed
# a rising-edge one directly, half a period ahead.
set length [expr {int(ceil([llength $flops] / double($chains)))}]
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set lockups 0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$length - 1 - [dict exists $heads $chain]}]
  if {$chain == $chains - 1} {
    set count [expr {[llength $middle] - $start}]
  }
  set members [lrange $middle $start [expr {$start + $count - 1}]]
  incr start $count
  if {[dict exists $heads $chain]} {
    set members [linsert $members 0 [dict get $heads $chain]]
  }
  lappend members [dict get $tails $chain]

  # End no chain on the first stage of a synchronizer
  for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
    if {![regexp {stage1} [[lindex $members $last 0] getName]]} {
      break
    }
  }
  if {$last != [llength $members] - 1} {
    set final [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $final
  }

  # Put no synchronizer first stage ahead of a lockup latch either, where it
  # would drive the latch as a second load
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    lassign [lindex $members $index] inst root edge
    lassign [lindex $members [expr {$index + 1}]] - next_root next_edge
    if {$next_root == $root || $next_edge != $edge || ![regexp {stage1} [$inst getName]]} {
      continue
    }
    for {set other [expr {$index - 1}]} {$other >= 0} {incr other -1} {
      lassign [lindex $members $other] other_inst other_root
      if {$other_root != $root} {
        utl::error FLW 937 "No flop of [$inst getName]'s tree can take its place ahead of a lockup latch."
      }
      if {![regexp {stage1} [$other_inst getName]]} {
        set swapped [lindex $members $other]
        lset members $other [lindex $members $index]
        lset members $index $swapped
        break
      }
    }
  }

  set source [[pad_pin "scan_in\[$chain\]" p2c] getNet]
  set previous {}
  set index 0
  foreach member $members {
    lassign $member inst root edge
    if {$previous != {} && [lindex $previous 1] != $root && [lindex $previous 2] == $edge} {
      set name "scan_lockup_${chain}_$index"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_high "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      set output [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      lassign [[lindex $previous 0] getLocation] px py
      lassign [$inst getLocation] nx ny
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {($px + $nx) / 2}] [expr {($py + $ny) / 2}]
        $cell setPlacementStatus PLACED
      }
      set source $output
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $source
    set source [[$inst findITerm Q] getNet]
    set previous $member
    incr index
  }

  # Drive the scan output pad from the last flop, in place of its tie
  set pad_input [pad_pin "scan_out\[$chain\]" c2p]
  set old [$pad_input getNet]
  $pad_input disconnect
  $pad_input connect $source
  if {$old != "NULL" && [llength [$old getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
  puts "Scan chain $chain: [llength $members] flops"
}
puts "Scan: [llength $flops] flops in $chains chains, $lockups lockup latches"

# Join the new cells to the supply
global_connect

# Place each test clock mux in the core row nearest its functional clock pad.
# The mux drives the root of its tree, and the placer left it where its two
# inputs pull, up to a millimetre of unbuffered wire from the pad. Place the
# lane output muxes beside their pads too: the lane window leaves no room for
# a slow edge into a pad, whose delay grows with it.
set pad_drivers {
  u_core.u_clocks.u_core_clock_mux.u_cell core_clk p2c
  u_core.u_clocks.u_spi_clock_mux.u_cell spi_sclk p2c
  u_core.u_output.u_lanes.u_clock_output.u_select.u_cell lane_clk c2p
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend pad_drivers "u_core.u_output.u_lanes.g_lane\\\[$lane\\\].u_output.u_select.u_cell" "lane_data\[$lane\]" c2p
}
# Keep the drivers a gcell and more inside the core edge. The lane clock
# mux on the edge left a global routing cell of no capacity over capacity.
set inset [expr {15 * $microns}]
foreach {mux port pad_side} $pad_drivers {
  set inst [$block findInst $mux]
  if {$inst == "NULL"} {
    utl::error FLW 935 "No pad driver $mux."
  }
  set pin_box [[pad_pin $port $pad_side] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max($pin_x, $core_left + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max($pin_y, $core_bottom + $inset), [$core yMax] - $inset - $row_height)}]
  set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
  set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]

  # Take the nearest free place, searching outwards along rows and columns
  set found {}
  set reach [expr {400 * $microns}]
  for {set distance 0} {$found == {} && $distance < $reach} {incr distance $row_height} {
    foreach {dx dy} [list 0 [expr {-$distance}] 0 $distance [expr {-$distance}] 0 $distance 0] {
      set cx [expr {$core_left + (($x + $dx - $core_left) / $site_width) * $site_width}]
      set cy [expr {$core_bottom + (($y + $dy - $core_bottom) / $row_height) * $row_height}]
      set box [list $cx $cy [expr {$cx + $width}] [expr {$cy + $row_height}]]
      if {[inside_core $box] && ![overlaps $box $taken] && [inside_row $box]} {
        set found [list $cx $cy]
        break
      }
    }
  }
  if {$found == {}} {
    utl::error FLW 936 "No free place near the pad of $port for $mux."
  }
  lassign $found x y

  # Take the orientation of the row, or the supply pins land on the other rail
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$y == [$row_box yMin] && $x >= [$row_box xMin] && $x < [$row_box xMax]} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "Pad driver $mux at ([expr {$x / double($microns)}], [expr {$y / double($microns)}])"
}
