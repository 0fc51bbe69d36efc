# Global routing resources

# Keep part of Metal2 and Metal3 free for pin access, which crowds them most.
# With 0.65 and 0.5 there (0.15 above) global routing still overflowed after
# 60 rounds; with 0.45, 0.3 and 0.1 it ended clean after 22 (trial on the
# tree of 6b02519).
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Clock nets take every signal layer. Held to Metal4 and Metal5, they left
# 1,976 gcells over capacity after 15 rounds (20 in route-2), many of them
# over the west pads and at the FIFO pin edges.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Protect the SRAM pins from charge on long wires. Their LEF has no antenna
# data, so the router's antenna repair cannot see them: put a diode beside
# each SRAM input that a wire reaches and beside each gate that an SRAM drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getType] != "BLOCK"} {
    continue
  }
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set driver_master ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver_master [[[$other getInst] getMaster] getName]
      }
    }
    if {[string match "sg13g2_tie*" $driver_master]} {
      continue
    }
    if {[$pin isOutputSignal]} {
      set targets {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] != "BLOCK"} {
          lappend targets $other
        }
      }
    } else {
      set targets [list $pin]
    }
    foreach target $targets {
      set box [$target getBBox]
      set diode [odb::dbInst_create $block $diode_master "sram_antenna_$diodes"]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "Antenna diodes beside SRAM pins: $diodes"

# Legalize the diodes and join them to the supply
detailed_placement
check_placement -verbose
global_connect

# Global routing must end with no gcell over capacity: without
# -allow_congestion the stage stops on overflow. route-8 reached none after
# 22 rounds; the bound of 50 rounds leaves room for the unit-gate netlist.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 50 -congestion_report_iter_step 5 -verbose"

# Repair design rules and timing here, with global-route parasitics, so that
# the routed database needs only a small ECO. Legalizing the repair buffers
# keeps those that fall inside a triplication fence there while it has room,
# as the tree stage does, since the legalizer moves every other cell out.
source $::env(FLOW_SCRIPTS)/fence_new_cells.tcl
source $::env(FLOW_SCRIPTS)/fence_keep.tcl
rename ::detailed_placement ::roc_detailed_placement
proc ::detailed_placement {args} {
  fence_new_cells
  keep_in_fences
  ::roc_detailed_placement {*}$args
}

# The incremental rounds after repair and power recovery route only the
# changed nets; a gcell that they leave over capacity is reported in
# reports/congestion_post_*.rpt and counted by the run record, and detailed
# routing clears it. Without it, route-3's rounds after power recovery
# stopped on its last gcell over capacity.
rename ::global_route ::roc_global_route
proc ::global_route {args} {
  if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
    lappend args -allow_congestion
  }
  ::roc_global_route {*}$args
}

# Repair every transition above 1.0 ns at the slow corner. The library
# allows 2.5 ns, so single-size drivers such as sg13g2_nand3b_1 kept clock
# gate enables of 580 um (1.83 ns at the gate) that timing repair did not
# buffer. On repairs-4's global-route database this repair added 488
# buffers and resized 518 cells, and took setup from -1.68 to -0.69 ns
# (TNS -83.4 to -17.8 ns) before any timing repair. The same repair by a
# slew margin of 60% added 937 buffers, since it also cut the SRAM pins'
# own 0.6 ns limit. The limit then goes to 20 ns, above every slew in the
# chip, as the tool cannot remove it; that leaves the library's limits
# alone for timing repair and the later stages (57 violations either way
# on that database, where 10 ns flags the scan_out ports).
rename ::repair_design_helper ::roc_repair_design_helper
proc ::repair_design_helper {} {
  set_max_transition 1.0 [current_design]
  ::roc_repair_design_helper
  set_max_transition 20.0 [current_design]
}

# Leave antenna repair to detailed routing. Repair here inserted 3 diodes and
# left no global routes to estimate parasitics from (EST-0005) in route-3.
set ::env(SKIP_ANTENNA_REPAIR) 1
