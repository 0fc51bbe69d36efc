# Core and die outline from the synthesized area
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# Drop the buffers that the floorplan removes too
remove_buffers

# Count flops at the area of their scan versions, which replace them before placement
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$type == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "CORE*" $type]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a square core to the utilization target, in whole rows and sites
set site_width 0.48
set row_height 3.78
set utilization [expr {$::env(CORE_UTILIZATION_PERCENT) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
if {[info exists ::env(CORE_SIDE)] && $::env(CORE_SIDE) != ""} {
  set side $::env(CORE_SIDE)
}
set height [expr {round($side / $row_height) * $row_height}]
set width [expr {round($height / $site_width) * $site_width}]

# Place the core inside the bond pads, seal ring offset, pads and ring space
set margin [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $::env(IO_LENGTH) + $::env(PAD_TO_CORE_SPACE)}]
set die [expr {round(100 * ($height + 2 * $margin)) / 100.0}]
set core_left [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set side $height

puts [format "Standard cells %.0f um2, SRAM %.0f um2, core side %.2f um, die %.2f um" \
  $cell_area $macro_area $side $die]
puts [format "Utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($side * $side)}]]

# Write the die area and the core area, one line each
set out [open $::env(RESULTS_DIR)/outline.txt w]
puts $out "0 0 [format %.2f $die] [format %.2f $die]"
puts $out [format "%.2f %.2f %.2f %.2f" $core_left $core_bottom [expr {$core_left + $width}] [expr {$core_bottom + $height}]]
close $out
