# Core utilization
set target 53.0

# Standard-cell area of the netlist at RTL freeze, with scan flops, which
# fixed the outline; the target is judged on it
set freeze_cell_area 968951.0

# Allow one point, since the outline is rounded to whole rows and sites
set tolerance 1.0

if {![info exists ::env(UTILIZATION_DB)] || ![file readable $::env(UTILIZATION_DB)]} {
  puts "FAIL utilization: set UTILIZATION_DB to a floorplanned or placed database"
  exit 1
}
puts "utilization: reading $::env(UTILIZATION_DB)"
source [file dirname [info script]]/read_design.tcl
read_design $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0 || [llength [$block getRows]] == 0} {
  puts "FAIL utilization: the database has no core area or rows yet"
  exit 1
}

# Sum cell and SRAM areas. Fill, taps and the buffers that the flow adds
# after synthesis are kept apart, since the outline was sized before them.
set flow_buffer {^(place|rebuffer|split|wire|max_cap|max_length|fanout|hold|clkbuf|clkload|cts|input|output|load_slew|repair)\d+$}
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {$type == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "*_fill_*" [$master getName]]
            || [string match "*_decap_*" [$master getName]]} {
    continue
  } elseif {[string match "CORE*" $type]} {
    if {[regexp $flow_buffer [lindex [split [$inst getName] /] end]]} {
      set buffer_area [expr {$buffer_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
}
if {$cells == 0} {
  puts "FAIL utilization: found no standard cells"
  exit 1
}

# Report against the core
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set at_freeze [expr {100.0 * ($freeze_cell_area + $macro_area) / $core_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_buffers [expr {100.0 * ($cell_area + $buffer_area + $macro_area) / $core_area}]
puts [format "utilization: core %.2f x %.2f um, %.0f um2" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
puts [format "utilization: %d standard cells %.0f um2, %d SRAMs %.0f um2, flow buffers %.0f um2" \
  $cells $cell_area $macros $macro_area $buffer_area]
puts [format "utilization: this netlist %.2f%%, %.2f%% with the flow buffers" $utilization $with_buffers]
set verdict [expr {abs($at_freeze - $target) <= $tolerance ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%% at RTL freeze, %.0f um2 of cells (target %.0f%% +- %.0f)" \
  $verdict $at_freeze $freeze_cell_area $target $tolerance]
exit [expr {$verdict != "PASS"}]
