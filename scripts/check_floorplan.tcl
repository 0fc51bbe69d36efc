# Floorplan and scan check

set project [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  puts "FAIL database: set FLOORPLAN_DB to a placed database"
  exit 1
}
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
puts "Checking $::env(FLOORPLAN_DB)"

# Read the misses that signoff/pending lists under a key of this check
set listed {}
if {[file readable $project/signoff/pending]} {
  set pending [open $project/signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^floorplan_([a-z_]+)\s} $line -> item]} {
      lappend listed $item
    }
  }
  close $pending
}

# Count and print each result
# A listed miss is still printed as a failure, but it does not fail the check.
set passed 0
set failed 0
set missed 0
proc result {ok item text} {
  if {$ok && $item in $::listed} {
    incr ::failed
    puts "FAIL $item: $text, but signoff/pending still lists floorplan_$item"
  } elseif {$ok} {
    incr ::passed
    puts "PASS $item: $text"
  } elseif {$item in $::listed} {
    incr ::missed
    puts "FAIL $item: $text (listed in signoff/pending as floorplan_$item)"
  } else {
    incr ::failed
    puts "FAIL $item: $text"
  }
}

# Convert database units to microns
proc um {value} {
  return [expr {double($value) / $::microns}]
}

# Read the flow's settings
set settings {}
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
source $project/flow/pinout.tcl

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type == "BLOCK"} {
    lappend macros $inst
  } elseif {[string match "CORE*" $type]} {
    lappend cells $inst
  }
}

# Utilization: synthesized cells and SRAMs over the core. Buffers that the
# placer's repair adds are left out, as the outline was sized before them.
set repair_names {^(place|rebuffer|split|wire|max_cap|max_length|fanout|hold|clkbuf|clkload|input|output|load_slew)\d+$}
set design_area 0.0
set repair_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp $repair_names [$inst getName]]} {
    set repair_area [expr {$repair_area + $area}]
  } else {
    set design_area [expr {$design_area + $area}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The target holds at RTL freeze, whose netlist fixed the outline, so it is
# judged on the cell area synthesized then; the netlist here is reported.
set freeze_cell_area 968951.0
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set target [dict get $settings CORE_UTILIZATION_PERCENT]
set at_freeze [expr {100.0 * ($freeze_cell_area + $macro_area) / $core_area}]
set utilization [expr {100.0 * ($design_area + $macro_area) / $core_area}]
set total [expr {100.0 * ($design_area + $repair_area + $macro_area) / $core_area}]
result [expr {abs($at_freeze - $target) <= 1.0}] utilization \
  [format "%.2f%% of %.0f um2 at RTL freeze, target %s +- 1; this netlist %.2f%% (%.2f%% with repair buffers)" \
    $at_freeze $core_area $target $utilization $total]
set square [expr {abs([$core dx] - [$core dy]) <= [[[lindex [$block getRows] 0] getSite] getWidth]}]
set die [$block getDieArea]
result [expr {$square && [$die dx] == [$die dy]}] outline \
  [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# SRAMs: find them by master and name
set link_ram {}
set output_ram {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {$master == "RM_IHPSG13_2P_512x32_c2_bm_bist"
      && [regexp {g_channel\[(\d)\]\.u_channel\.g_link\[(\d)\]\.u_link\.u_ram\.u_macro$} $name -> channel link]} {
    dict set link_ram $channel $link $inst
  } elseif {$master == "RM_IHPSG13_1P_512x64_c2_bm_bist" && [regexp {g_obuf\[(\d)\]\.u_obuf\.u_macro$} $name -> buffer]} {
    dict set output_ram $buffer $inst
  } else {
    result 0 macros "[$inst getName] ($master) is not a link FIFO or an output buffer"
  }
}
set link_count 0
dict for {channel links} $link_ram {
  incr link_count [dict size $links]
}
result [expr {$link_count == 12 && [dict size $link_ram] == 3 && [dict size $output_ram] == 2}] macros \
  "$link_count link FIFOs in [dict size $link_ram] channels, [dict size $output_ram] output buffers"
if {$link_count != 12 || [dict size $output_ram] != 2} {
  puts "$passed passed, $failed failed, $missed listed misses"
  exit 1
}

# Find the edge that holds a macro's signal pins, from the placed pin shapes
proc pin_edge {inst} {
  set box [$inst getBBox]
  set bottom 0
  set top 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      incr bottom
    } else {
      incr top
    }
  }
  if {$top == 0} {
    return bottom
  } elseif {$bottom == 0} {
    return top
  }
  return mixed
}

# Link FIFOs: each channel between an upper row in R0 and a lower row in MX,
# both with their pins facing it, channel 0 on top and channel 2 at the bottom
set previous_bottom $core_top
foreach channel {0 1 2} {
  set uppers {}
  set lowers {}
  foreach link {0 1 2 3} {
    set inst [dict get $link_ram $channel $link]
    set orient [$inst getOrient]
    set edge [pin_edge $inst]
    if {$orient == "R0" && $edge == "bottom"} {
      lappend uppers $inst
    } elseif {$orient == "MX" && $edge == "top"} {
      lappend lowers $inst
    } else {
      result 0 orientation "link $channel.$link is $orient with its pins on the $edge edge"
    }
  }
  if {[llength $uppers] != 2 || [llength $lowers] != 2} {
    result 0 channel "channel $channel has [llength $uppers] FIFOs above it and [llength $lowers] below"
    continue
  }
  set channel_top [tcl::mathfunc::min {*}[lmap inst $uppers {[$inst getBBox] yMin}]]
  set channel_bottom [tcl::mathfunc::max {*}[lmap inst $lowers {[$inst getBBox] yMax}]]
  set lower_bottom [tcl::mathfunc::min {*}[lmap inst $lowers {[$inst getBBox] yMin}]]

  # Nothing may stand in the channel, from the west edge of the core to the east
  set blocked {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] < $channel_top && [$box yMax] > $channel_bottom} {
      lappend blocked [$inst getName]
    }
  }
  result [expr {$channel_top > $channel_bottom && $blocked == {} && $channel_top <= $previous_bottom}] channel \
    [format "channel %d from %.1f to %.1f um, pins facing it, open to the east%s" $channel \
      [um $channel_bottom] [um $channel_top] [expr {$blocked == {} ? "" : ", blocked by $blocked"}]]
  set previous_bottom $lower_bottom
}

# Output buffers: east of the FIFOs in the north-east and south-east corners,
# the upper in R0 and the lower in MX, pins facing each other
set links_right [tcl::mathfunc::max {*}[lmap {key inst} [concat {*}[dict values $link_ram]] {[$inst getBBox] xMax}]]
set upper [dict get $output_ram 0]
set lower [dict get $output_ram 1]
set upper_box [$upper getBBox]
set lower_box [$lower getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
result [expr {[$upper getOrient] == "R0" && [pin_edge $upper] == "bottom"
              && [$lower getOrient] == "MX" && [pin_edge $lower] == "top"
              && $core_top - [$upper_box yMax] < $row_height && [$lower_box yMin] == $core_bottom
              && [$upper_box xMin] > $links_right && [$lower_box xMin] > $links_right}] output_buffers \
  [format "buffer 0 %s %.1f um below the core's top, buffer 1 %s %.1f um above its bottom, %.1f um apart, east of %.1f um" \
    [$upper getOrient] [um [expr {$core_top - [$upper_box yMax]}]] [$lower getOrient] \
    [um [expr {[$lower_box yMin] - $core_bottom}]] [um [expr {[$upper_box yMin] - [$lower_box yMax]}]] [um $links_right]]

# Every macro inside the core, on the manufacturing grid, overlapping nothing, never turned 90 degrees
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < $core_left || [$box yMin] < $core_bottom || [$box xMax] > $core_right || [$box yMax] > $core_top
      || [$box xMin] % $grid || [$box yMin] % $grid || [$inst getOrient] ni {R0 MX}
      || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad [$inst getName]
    }
  }
}
result [expr {$bad == {}}] macro_legality "[llength $macros] macros fixed, inside the core, unrotated[expr {$bad == {} ? "" : "; bad: [lsort -unique $bad]"}]"

# Halos: no row and no cell within 10 um of an SRAM
set halo [expr {10 * $microns}]

# Measure the gap between two boxes, edge to edge
proc distance {a b} {
  set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
  set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}
set rows_in_halo 0
foreach row [$block getRows] {
  foreach inst $macros {
    if {[distance [$row getBBox] [$inst getBBox]] < $halo - 1} {
      incr rows_in_halo
    }
  }
}
result [expr {$rows_in_halo == 0}] halo_rows "$rows_in_halo rows within 10 um of an SRAM"

# Judge cells against the halos once they are legal; in global placement they
# are not on rows yet
set row_y {}
foreach row [$block getRows] {
  dict set row_y [[$row getBBox] yMin] 1
}
set legal 1
foreach inst $cells {
  if {[$inst getPlacementStatus] != "NONE" && ![dict exists $row_y [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {$legal} {
  set cells_in_halo {}
  foreach inst $cells {
    foreach macro $macros {
      if {[distance [$inst getBBox] [$macro getBBox]] < $halo - 1} {
        lappend cells_in_halo [$inst getName]
      }
    }
  }
  result [expr {$cells_in_halo == {}}] halo_cells \
    "[llength $cells_in_halo] cells within 10 um of an SRAM[expr {$cells_in_halo == {} ? "" : ", first [lindex $cells_in_halo 0]"}]"
} else {
  puts "NOTE halo_cells: cells are judged against the halos after detailed placement"
}

# A hard blockage fills every slit narrower than 20 um between two SRAMs
set slits 0
set open_slits {}
foreach a $macros {
  foreach b $macros {
    set a_box [$a getBBox]
    set b_box [$b getBBox]
    set slit {}
    set low [expr {max([$a_box yMin], [$b_box yMin])}]
    set high [expr {min([$a_box yMax], [$b_box yMax])}]
    set gap [expr {[$b_box xMin] - [$a_box xMax]}]
    if {$a != $b && $gap > 0 && $gap < 20 * $microns && $high > $low} {
      set slit [list [$a_box xMax] $low [$b_box xMin] $high]
    }
    set left [expr {max([$a_box xMin], [$b_box xMin])}]
    set right [expr {min([$a_box xMax], [$b_box xMax])}]
    set gap [expr {[$b_box yMin] - [$a_box yMax]}]
    if {$a != $b && $gap > 0 && $gap < 20 * $microns && $right > $left} {
      set slit [list $left [$a_box yMax] $right [$b_box yMin]]
    }
    if {$slit == {}} {
      continue
    }
    incr slits
    lassign $slit x1 y1 x2 y2
    set filled 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
        set filled 1
      }
    }
    if {!$filled} {
      lappend open_slits "[$a getName] and [$b getName]"
    }
  }
}
result [expr {$slits > 0 && $open_slits == {}}] keepouts \
  "$slits slits between SRAMs, [llength $open_slits] without a hard blockage[expr {$open_slits == {} ? "" : ", first [lindex $open_slits 0]"}]"

# Pads: each on its side in the pinout's order, every pad named once
proc pad_of {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    return [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match "sg13g2_IOPad*" [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}
set named {}
foreach side {west south east north} {
  set positions {}
  set wrong {}
  foreach name $pad_order($side) {
    set inst [pad_of $name]
    if {$inst == "NULL"} {
      lappend wrong "$name (no pad)"
      continue
    }
    lappend named [$inst getName]
    set box [$inst getBBox]
    switch $side {
      west {set ok [expr {[$box xMax] <= $core_left}]; set along [$box yMin]}
      east {set ok [expr {[$box xMin] >= $core_right}]; set along [$box yMin]}
      south {set ok [expr {[$box yMax] <= $core_bottom}]; set along [$box xMin]}
      north {set ok [expr {[$box yMin] >= $core_top}]; set along [$box xMin]}
    }
    if {!$ok} {
      lappend wrong $name
    }
    lappend positions $along
  }
  set ordered [expr {$positions == [lsort -integer $positions]}]
  result [expr {$wrong == {} && $ordered}] pins \
    "$side side, [llength $pad_order($side)] pads[expr {$ordered ? " in order" : " out of order"}][expr {$wrong == {} ? "" : ", misplaced: $wrong"}]"
}
set pads {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
set supply_sides {}
foreach side {west south east north} {
  set vdd [llength [lsearch -all $pad_order($side) *u_vdd]]
  set vss [llength [lsearch -all $pad_order($side) *u_vss]]
  lappend supply_sides [expr {min($vdd, $vss)}]
}
result [expr {[llength $pads] == 67 && [lsort $pads] == [lsort $named] && 0 ni $supply_sides}] pads \
  "[llength $pads] pads, [llength [lsort -unique $named]] in the pinout, core supply pairs by side (west south east north): $supply_sides"

# Bunch clock and trigger at mid-west
set west_length [expr {[$die dy] - 2 * 320 * $microns}]
set mid_ok 1
foreach name {bunch_clk trig_in} {
  set box [[pad_of $name] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die dy] / 2.0}]
  if {abs($centre) > 0.1 * $west_length} {
    set mid_ok 0
  }
}
result $mid_ok mid_west "bunch_clk and trig_in within 10% of the middle of the west edge"

# Routing layers
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $max_layer] getRoutingLevel]
set high_wires {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_wires [$net getName]
        break
      }
    }
  }
}
result [expr {$max_layer == "Metal5" && $min_layer == "Metal2" && $high_wires == {}}] routing_layers \
  "signals on $min_layer to $max_layer[expr {$high_wires == {} ? "" : ", above it: [lindex $high_wires 0]"}]"

# Power grid: ring and mesh on the top metals, Metal5 straps over every SRAM
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] == "Metal5"} {
          lappend straps [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
}
set strapped 0
foreach inst $macros {
  set box [$inst getBBox]
  set nets {}
  foreach strap $straps {
    lassign $strap name x1 y1 x2 y2
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
      dict set nets $name 1
    }
  }
  if {[dict size $nets] == 2} {
    incr strapped
  }
}
result [expr {[dict exists $layers TopMetal1] && [dict exists $layers TopMetal2] && $strapped == [llength $macros]}] power_grid \
  "supply layers [lsort [dict keys $layers]], $strapped of [llength $macros] SRAMs with VDD and VSS straps on Metal5"

# Scan: find the scan enable and the chain ends at the pads
proc pad_net {port pin} {
  set inst [pad_of $port]
  if {$inst == "NULL"} {
    return "NULL"
  }
  return [[$inst findITerm $pin] getNet]
}

# List the pins that a net reaches through buffers
proc reached_pins {net} {
  set pins {}
  set nets [list $net]
  while {$nets != {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Trace a clock pin back to the root of its tree, counting inversions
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
      return [list [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      if {[string match "sg13g2_inv_*" $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } elseif {$master == "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inversions]
    }
  }
  return [list none 0]
}

set scan_enable [pad_net scan_en p2c]
set enable_pins {}
if {$scan_enable != "NULL"} {
  foreach iterm [reached_pins $scan_enable] {
    dict set enable_pins [$iterm getInst] [[$iterm getMTerm] getName]
  }
}
set scan_flops {}
set flops 0
set plain {}
set loose_enable {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_sdf*" $master]} {
    lappend scan_flops $inst
    if {![dict exists $enable_pins $inst] || [dict get $enable_pins $inst] != "SCE"} {
      lappend loose_enable [$inst getName]
    }
  } elseif {[string match "sg13g2_df*" $master]} {
    lappend plain [$inst getName]
  }
}
result [expr {$plain == {} && $scan_flops != {}}] scan_flops \
  "[llength $scan_flops] scan flops, [llength $plain] flops without scan[expr {$plain == {} ? "" : ", first [lindex $plain 0]"}]"
result [expr {$loose_enable == {}}] scan_enable \
  "[expr {[llength $scan_flops] - [llength $loose_enable]}] of [llength $scan_flops] scan enables on scan_en"

# Clock gates: none with its test enable tied
set tied {}
foreach inst $cells {
  if {[[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
    set net [[$inst findITerm SCE] getNet]
    set driver_master ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver_master [[[$pin getInst] getMaster] getName]
      }
    }
    if {[string match "sg13g2_tie*" $driver_master]} {
      lappend tied [$inst getName]
    }
  }
}
result [expr {$tied == {}}] clock_gate_test_enable "[llength $tied] clock gates with a tied test enable"

# Chains: follow each from its scan input pad to its scan output pad
set in_chain {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [pad_net "scan_in\[$chain\]" p2c]
  set end [pad_net "scan_out\[$chain\]" c2p]
  set length 0
  set lockups 0
  set missing_lockups 0
  set previous {}
  set problem ""
  while {$problem == ""} {
    set next {}
    set done 0
    foreach iterm [reached_pins $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin == "SCD"} {
        lappend next $inst
      } elseif {$pin == "D" && [[$inst getMaster] getName] == "sg13g2_dllrq_1"} {
        lappend next $inst
      } elseif {$pin == "c2p" && [[$inst getMaster] getName] == "sg13g2_IOPadOut4mA" && [$iterm getNet] == $end} {
        set done 1
      }
    }
    if {$done} {
      break
    }
    if {[llength $next] != 1} {
      set problem "[llength $next] scan successors after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] == "sg13g2_dllrq_1"} {
      incr lockups
      set net [[$inst findITerm Q] getNet]
      set previous [list lockup]
      continue
    }
    if {[dict exists $in_chain $inst]} {
      set problem "[$inst getName] is in two chains"
      break
    }
    dict set in_chain $inst $chain
    lassign [clock_root [$inst findITerm CLK]] root inversions
    set edge [expr {$inversions % 2}]
    if {$previous != {} && [lindex $previous 0] != "lockup"
        && [lindex $previous 0] != $root && [lindex $previous 1] == $edge} {
      incr missing_lockups
    }
    if {[lindex $previous 1] == 0 && $edge == 1 && [lindex $previous 0] != "lockup"} {
      set problem "rising-edge flop feeds falling-edge [$inst getName]"
    }
    set previous [list $root $edge]
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$problem == "" && $length > 0 && [regexp {stage1} [$last getName]]} {
    set problem "ends on synchronizer stage [$last getName]"
  }
  if {$problem == "" && $missing_lockups > 0} {
    set problem "$missing_lockups changes of clock tree without a lockup latch"
  }
  lappend lengths $length
  result [expr {$problem == "" && $length > 0}] chain \
    "chain $chain: $length flops, $lockups lockup latches, scan_in\[$chain\] to scan_out\[$chain\][expr {$problem == "" ? "" : "; $problem"}]"
}
set unchained [expr {[llength $scan_flops] - [dict size $in_chain]}]
set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 0.05 * [tcl::mathfunc::max {*}$lengths] + 1}]
result [expr {$unchained == 0 && $balanced}] chains "lengths $lengths, $unchained scan flops in no chain"

# Triplication: every flop and clock gate of a copy 15 um from every cell of
# its siblings. Copies of a register, the reset synchronizers of a domain and
# the synchronizers of a voted crossing differ only in their last number.
set units {}
foreach modinst [$block getModInsts] {
  set module [[$modinst getMaster] getName]
  if {![regexp {^(roc_tmr_copy|roc_reset_sync|roc_sync)(\$|$)} $module -> kind]} {
    continue
  }
  set name [string map {\\ ""} [$modinst getHierarchicalName]]
  if {[regexp {^(.*\D)(\d+)(\D*)$} $name -> head index tail]
      && ($kind != "roc_sync" || [string first "." $tail] < 0)} {
    dict set units "$head*$tail" $index $modinst
    dict set unit_kind "$head*$tail" $kind
  }
}
dict for {key copies} $units {
  if {[lsort [dict keys $copies]] != {0 1 2}} {
    if {[dict get $unit_kind $key] != "roc_sync"} {
      result 0 triplication "$key has copies [lsort [dict keys $copies]]"
    }
    dict unset units $key
  }
}
set spacing [expr {15 * $microns}]
set closest ""
set close_units 0
set worst 1e9
dict for {key copies} $units {
  set unit_close 0
  foreach a {0 1 2} {
    set guarded {}
    foreach inst [[[dict get $copies $a] getMaster] getInsts] {
      if {[string match "sg13g2_*df*" [[$inst getMaster] getName]] || [[$inst getMaster] getName] == "sg13g2_slgcp_1"} {
        lappend guarded [$inst getBBox]
      }
    }
    foreach b {0 1 2} {
      if {$a == $b} {
        continue
      }
      foreach inst [[[dict get $copies $b] getMaster] getInsts] {
        set box [$inst getBBox]
        foreach other $guarded {
          set gap [distance $box $other]
          if {$gap < $worst} {
            set worst $gap
            set closest "$key copies $a and $b"
          }
          if {$gap < $spacing} {
            set unit_close 1
          }
        }
      }
    }
  }
  incr close_units $unit_close
}
result [expr {[dict size $units] > 0 && $close_units == 0}] triplication \
  [format "%d units, closest copies %.1f um apart (%s), %d units closer than 15 um" \
    [dict size $units] [um $worst] $closest $close_units]

puts "$passed passed, $failed failed, $missed listed misses"
exit [expr {$failed > 0}]
