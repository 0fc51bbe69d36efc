# SRAM placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the link FIFOs and output buffers by master and by name
set link_ram {}
set output_ram {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master == "RM_IHPSG13_2P_512x32_c2_bm_bist"
      && [regexp {g_channel\\?\[(\d)\\?\]\.u_channel\.g_link\\?\[(\d)\\?\]\.u_link\.u_ram\.u_macro$} $name -> channel link]} {
    dict set link_ram $channel $link $inst
  } elseif {$master == "RM_IHPSG13_1P_512x64_c2_bm_bist"
            && [regexp {g_obuf\\?\[(\d)\\?\]\.u_obuf\.u_macro$} $name -> buffer]} {
    dict set output_ram $buffer $inst
  } elseif {[[$inst getMaster] getType] == "BLOCK"} {
    utl::error FLW 910 "Macro $name has no place in the floorplan."
  }
}
if {[llength [dict keys $link_ram]] != 3 || [llength [dict keys $output_ram]] != 2} {
  utl::error FLW 911 "Expected 12 link FIFOs in 3 channels and 2 output buffers."
}

# Place a macro by its lower left corner, snapped down to the site and row grid
proc place_sram {inst x y orientation} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [ord::dbu_to_microns [$site getWidth]]
  set row_height [ord::dbu_to_microns [$site getHeight]]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_bottom [ord::dbu_to_microns [$core yMin]]
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Size the three channels between six FIFO rows, with a 10 um gap where two
# rows meet back to back
set link_master [[dict get $link_ram 0 0] getMaster]
set link_width [ord::dbu_to_microns [$link_master getWidth]]
set link_height [ord::dbu_to_microns [$link_master getHeight]]
set macro_gap 10.0
set channel_height [expr {($core_top - $core_bottom - 6 * $link_height - 2 * $macro_gap) / 3.0}]
puts [format "Channel height %.1f um" $channel_height]

# Place the FIFO rows from the top down. Each channel lies between an upper
# row in R0 and a lower row in MX, so that both rows face it with their pins.
# Links 0 and 1 of a channel take the west column, links 2 and 3 the east.
set column_x [list $core_left [expr {$core_left + $link_width + $macro_gap}]]
set pair_top $core_top
foreach channel {0 1 2} {
  set upper_y [expr {$pair_top - $link_height}]
  set lower_y [expr {$upper_y - $channel_height - $link_height}]
  foreach link {0 1 2 3} {
    set x [lindex $column_x [expr {$link / 2}]]
    if {$link % 2 == 0} {
      place_sram [dict get $link_ram $channel $link] $x $upper_y R0
    } else {
      place_sram [dict get $link_ram $channel $link] $x $lower_y MX
    }
  }
  set pair_top [expr {$lower_y - $macro_gap}]
}

# Measure the east end of the placed FIFOs
set links_right [ord::dbu_to_microns [[[dict get $link_ram 0 3] getBBox] xMax]]

# Place the output buffers in the north-east and south-east corners of the
# core, the upper in R0 and the lower in MX, so that their pins face the
# builder between them. Beside the builder band they left one corridor of
# about 240 um for every north-south wire of the east region, and global
# routing never converged there (route-11 to route-15).
set buffer_master [[dict get $output_ram 0] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set buffer_x [expr {$core_right - $buffer_width}]
if {$buffer_x < $links_right + 2 * $macro_gap} {
  utl::error FLW 912 "The core is too narrow for the output buffers beside the link FIFOs."
}
place_sram [dict get $output_ram 0] $buffer_x [expr {$core_top - $buffer_height}] R0
place_sram [dict get $output_ram 1] $buffer_x $core_bottom MX

# Block the slits between SRAMs that stand back to back or side by side. No
# cell there can be tapped, and the tree builder put clock buffers there whose
# legalization pushed logic 250 um aside.
set microns [$block getDbUnitsPerMicron]
set widest_gap [expr {20 * $microns}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
set gaps 0
foreach a $macros {
  foreach b $macros {
    if {$a == $b} {
      continue
    }
    # A gap to the right of a, facing b over the rows they share
    set gap_x [expr {[$b xMin] - [$a xMax]}]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$gap_x > 0 && $gap_x < $widest_gap && $high > $low} {
      odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high
      incr gaps
    }
    # A gap above a, facing b over the columns they share
    set gap_y [expr {[$b yMin] - [$a yMax]}]
    set left [expr {max([$a xMin], [$b xMin])}]
    set right [expr {min([$a xMax], [$b xMax])}]
    if {$gap_y > 0 && $gap_y < $widest_gap && $right > $left} {
      odb::dbBlockage_create $block $left [$a yMax] $right [$b yMin]
      incr gaps
    }
  }
}
puts "Macro gaps blocked: $gaps"
