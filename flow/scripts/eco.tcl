# Timing ECO on the routed chip
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Time the routed wires. The extracted parasitics are read into each corner
# from a file: extracted into the session directly, they left both corners'
# wires without load on route-3 (worst setup +0.65 ns, where the same wires
# read -7.73 ns from the SPEF).
#
# Extract in a session of its own, so that this session keeps the wires as
# the router wrote them. Extraction rewrites every wire as ordered paths,
# with several segments and vias in one path, which the router misreads. A
# turn that ends on a point with an extension (its entries into SRAM and pad
# pins) reads as one diagonal wire and stops it (DRT-1010), and a path that
# climbs and falls through vias puts segments on the wrong layer. On route-3,
# by the router's reading rules, extraction alone left 2,158 nets of the
# first kind and 49,615 of the second.
#
# Time the slow corner on 1.12 times the extracted capacitance and the fast
# corner on 0.88 times, as the sign-off command does with the kit's nominal
# rules. On eco-5, timed on the nominal values at both corners, the stage
# ended at -0.42 ns where the command read -1.00 ns on the same database,
# with 34 pins over their capacitance limit that the stage had not seen.
proc read_routed_wires {name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    if {$corner in {slow fast}} {
      read_spef -corner $corner [file rootname $spef]_$corner.spef
    } else {
      read_spef -corner $corner $spef
    }
  }
}
proc time_routed_wires {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  set file [open $script w]
  puts $file "read_db $::env(RESULTS_DIR)/$odb"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  puts $file "adjust_rc -cc_factor 1.12 -gndc_factor 1.12"
  puts $file "write_spef [file rootname $spef]_slow.spef"
  puts $file "adjust_rc -cc_factor 0.88 -gndc_factor 0.88"
  puts $file "write_spef [file rootname $spef]_fast.spef"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
    >@ stdout 2>@ stderr
  read_routed_wires $name
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
}
time_routed_wires 5_route_drt.odb 5_4_eco_before
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]

report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap input_pins} -digits 3

# Count slew and capacitance violations; where the count cannot be read,
# repair as if there were some. Fanout is not counted: the fanout count
# crashed on route-3's routed database (signal 11 in CheckFanouts::check),
# routing does not change it, and repair_design mends it with the rest.
if {[catch {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}} design_violations]} {
  puts "ECO: cannot count slew and capacitance violations ($design_violations), repairing anyway"
  set design_violations 1
}
puts "ECO: $design_violations slew and capacitance violations"

# A net's pins with their cells' masters and places, to find the nets that
# the repair changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$iterm getId] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}


# Join the supply pins of do-not-touch cells (the bunch trunk's buffers),
# which the database refuses to connect while the mark is set; route-16
# reached the end of the flow with the 53 trunk buffers' supply pins on no
# net. The tree stage, which marks them, does not connect them first.
proc connect_held_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  puts "ECO: supply joined on [llength $held] do-not-touch cells"
}
connect_held_cells

# Size drivers up, one drive strength a round, until the extracted wires
# meet every slew and capacitance limit: a sized cell keeps its nets, so the
# extracted parasitics stay valid, where a new buffer's net has none (route-16's
# ECO put sg13g2_buf_1 cells on 0.27 to 0.55 pF routed nets that the repair
# had taken for bare pins). Pad cells are the kit's and keep their drive.
proc violating_drivers {} {
  set file $::env(OBJECTS_DIR)/eco_limits.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set block [ord::get_db_block]
  set drivers [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)/([A-Za-z0-9_]+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> inst_name port]} {
      continue
    }
    set inst [$block findInst [string map {\[ \\[ \] \\] / \\/} $inst_name]]
    if {$inst == "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst == "NULL"} {
      continue
    }
    set iterm [$inst findITerm $port]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  close $stream
  return [dict values $drivers]
}
proc next_drive {master} {
  if {![regexp {^(sg13g2_.*)_([0-9]+)$} [$master getName] -> family size]} {
    return "NULL"
  }
  set best "NULL"
  set best_size 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^[string map {+ \\+} $family]_(\[0-9\]+)\$" [$candidate getName] -> other]
          && $other > $size && ($best == "NULL" || $other < $best_size)} {
        set dont_use 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if {[string match $pattern [$candidate getName]]} {
            set dont_use 1
          }
        }
        if {!$dont_use} {
          set best $candidate
          set best_size $other
        }
      }
    }
  }
  return $best
}
proc size_for_limits {} {
  set sized 0
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    set stuck 0
    foreach inst [violating_drivers] {
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM FIXED COVER} || [[$inst getMaster] getType] != "CORE"} {
        incr stuck
        continue
      }
      set bigger [next_drive [$inst getMaster]]
      if {$bigger == "NULL"} {
        incr stuck
        continue
      }
      $inst swapMaster $bigger
      incr changed
    }
    puts "ECO: limits round $round, $changed drivers sized up, $stuck left as they are"
    incr sized $changed
    if {$changed == 0} {
      break
    }
  }
  return $sized
}

# Size up the drivers of register clock pins whose slew at the slow corner
# exceeds 190 ps, which the clock slew limit of 150 ps at the typical
# corner allows at the slow corner's ratio of about 1.3 (eco-5: 286.6 ps at
# typical and 380 ps at slow at one pin). The pins are found by their slew
# property: a clock-path transition limit set for this step is not reported
# by report_check_types, so on eco-5 the step sized nothing while 39 clock
# pins were over 190 ps.
proc size_clock_drivers {} {
  set sized 0
  for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= 0.19} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net == "NULL" || [$net getFirstOutput] == "NULL"} {
        continue
      }
      set inst [[$net getFirstOutput] getInst]
      dict set drivers [$inst getName] $inst
    }
    set changed 0
    foreach inst [dict values $drivers] {
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM FIXED COVER} || [[$inst getMaster] getType] != "CORE"} {
        continue
      }
      set bigger [next_drive [$inst getMaster]]
      if {$bigger != "NULL"} {
        $inst swapMaster $bigger
        incr changed
      }
    }
    puts "ECO: clock pins over 190 ps at slow behind [dict size $drivers] drivers, $changed sized up"
    incr sized $changed
    if {$changed == 0} {
      break
    }
  }
  return $sized
}

# Hold every cell in place and note every net's pins, so that only new and
# resized cells move and only the nets whose pins changed are routed again.
# Cells are kept by name, since repair may remove buffers.
proc hold_cells {} {
  set block [ord::get_db_block]
  set ::eco_held [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set ::eco_held [$inst getName] [[$inst getMaster] getName]
    }
  }
  set ::eco_pins [dict create]
  foreach net [$block getNets] {
    dict set ::eco_pins [$net getName] [net_pins $net]
  }
  global_route -start_incremental -allow_congestion
}

# Take the antenna diodes off their nets while repair_design runs, and put
# them back afterwards. Liberty counts a diode as a load, so the routing
# stage's diodes put 56 of route-18's 59 nets over the fanout limit of 8,
# where the sign-off command leaves diodes out of the count. Round 1 split
# them with sg13g2_buf_1 cells on routed nets, which took setup from -1.56 to
# -2.69 ns (TNS -30.5 to -648.8 ns) through the core reset's distribution.
# With the diodes off, a replay of route-18's round 1 added 12 buffers
# instead of 112, at -1.46 ns (TNS -29.4 ns) before routing.
proc detach_diodes {} {
  set ::eco_diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != "sg13g2_antennanp"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend ::eco_diodes [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  puts "ECO: [llength $::eco_diodes] antenna diodes off their nets for the repair"
}
proc attach_diodes {} {
  set block [ord::get_db_block]
  set removed 0
  foreach item $::eco_diodes {
    lassign $item iterm net_name
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      odb::dbInst_destroy [$iterm getInst]
      incr removed
      continue
    }
    $iterm connect $net
  }
  puts "ECO: antenna diodes back on their nets, $removed removed with nets that the repair took away"
}

# Route the nets without wires, the bunch trunk's among them. The trunk's
# wide nets are routed afresh in every call: the router rewrites every net
# of a non-default rule that it reads back from the database, and on
# route-16 its rewrite left 16 of the trunk's nets in two pieces (a Metal3
# segment of clock_bunch_trunk_lead_0_net from x 671.5 to 721.9 um was
# dropped), while routing the trunk from its guides, as the routing stage
# does, left none open.
#
# Stop a round's call after 16 iterations, since the next call routes its
# markers again; clean_routing has the routing stage's bound.
proc route_detail {name {iterations 16}} {
  set block [ord::get_db_block]
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  set trunk 0
  if {$trunk_rule != "NULL"} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] == $trunk_rule && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr trunk
      }
    }
  }
  puts "ECO: $trunk trunk nets to route afresh"

  # Pass the guides that global routing marked congested to the router
  # unmarked. On route-18 the incremental global routing inside antenna
  # repair marked some and the router refused them all (DRT-0352), though
  # it had routed the same region to zero markers just before. Markers that
  # the router leaves there are counted as usual.
  set congested 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set jumper [$guide isJumper]
      set to_term [$guide isConnectedToTerm]
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      odb::dbGuide_destroy $guide
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $to_term
      incr congested
    }
  }
  puts "ECO: $congested guides marked congested passed to the router unmarked"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    set iterations [expr {min($iterations, $::env(DETAILED_ROUTE_END_ITERATION))}]
  }
  set ::eco_last_drc $::env(REPORTS_DIR)/${name}_drc.rpt
  file delete -force $::eco_last_drc
  detailed_route -output_drc $::eco_last_drc -output_maze $::env(RESULTS_DIR)/maze_${name}.log \
    -verbose 1 -droute_end_iter $iterations -drc_report_iter_step 5
}

# Count the last call's markers; a missing report counts as open
proc last_route_markers {} {
  if {![info exists ::eco_last_drc] || ![file readable $::eco_last_drc]} {
    puts "ECO: no marker report of the last routing call, counted as open"
    return -1
  }
  set stream [open $::eco_last_drc]
  set markers [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $markers
}

# Legalize the new and resized cells, route the nets that changed, and
# time the result on extracted wires. New cells that serve one copy of a
# triplicated register join that copy's fence first (signoff-2 found the
# ECO's hold buffers of route-16 outside their fences, 68 cell pairs of
# sibling copies closer than 15 um). The last round repairs antenna ratios.
# Legalize, and return whether it passed with the messages that it wrote
proc legalize_logged {} {
  utl::teeStringBegin
  set failed [catch {detailed_placement} message]
  set output [utl::teeStringEnd]
  return [list [expr {!$failed}] "$output\n$message"]
}

proc route_changes {name {antenna 0}} {
  set block [ord::get_db_block]
  # Free the resized cells as well, which locked may overlap their
  # neighbours. A trial on route-3 that kept them locked (603 cells upsized)
  # failed the placement check after filler placement with 507 overlaps.
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $::eco_held $inst_name] && [dict get $::eco_held $inst_name] != [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  set groups_before [dict create]
  foreach inst [$block getInsts] {
    dict set groups_before [$inst getName] [$inst getGroup]
  }
  fence_new_cells
  keep_in_fences
  # Legalization may fail with the other cells held. In round 2 on route-16,
  # route-17 and route-18 it stopped on a held synchronizer flop (DPL-0017)
  # of a fence that had just taken cells, since the legalizer places a
  # fence's cells together. Freeing the members of the fences that took
  # cells in the round passed on a replay of route-18's round 2 (414 cells
  # moved, 9.4 um on average) and kept every sibling pair 15 um apart, where
  # taking the joined cells out of their fences again, as route-17 did,
  # left 114 pairs closer. On repairs-4's round 2 that freed 6,472 cells and
  # 2,210 nets were routed again, so first only the fence of the cell that the
  # legalizer names is freed, up to eight fences one after another. On a
  # replay of that round five named fences (411 cells) sufficed, and 2,053
  # nets were routed again where freeing the 6,560 members of every fence
  # that took cells gave 2,489. The legalizer names the cell only in its log,
  # so its messages are read back. Further
  # fallbacks: the members of every fence that took cells are freed, then the
  # cells that joined a fence in this round leave it, then the cells sized up
  # in or across a fence go back to their size, then every cell sized up, and
  # only then are the other cells freed.
  lassign [legalize_logged] placed message
  for {set try 1} {!$placed && $try <= 8} {incr try} {
    if {![regexp -line {cannot place instance (\S+?)\.?$} $message -> stuck]} {
      break
    }
    set inst [$block findInst $stuck]
    if {$inst == "NULL" || [$inst getGroup] == "NULL"} {
      break
    }
    set group [$inst getGroup]
    set freed 0
    foreach member [$group getInsts] {
      if {[$member getPlacementStatus] == "LOCKED"} {
        $member setPlacementStatus PLACED
        incr freed
      }
    }
    puts "ECO: legalizing stopped on [$inst getName]; the $freed held cells of its fence [$group getName] are freed"
    lassign [legalize_logged] placed message
  }
  if {!$placed} {
    set freed 0
    foreach inst [$block getInsts] {
      set group [$inst getGroup]
      set inst_name [$inst getName]
      if {$group == "NULL" || ([dict exists $groups_before $inst_name] && [dict get $groups_before $inst_name] == $group)} {
        continue
      }
      foreach member [$group getInsts] {
        if {[$member getPlacementStatus] == "LOCKED"} {
          $member setPlacementStatus PLACED
          incr freed
        }
      }
    }
    puts "ECO: legalizing failed with the named fences freed; $freed cells of the fences that took cells in this round are freed"
    set placed [expr {![catch {detailed_placement}]}]
  }
  if {!$placed} {
    set ungrouped 0
    foreach inst [$block getInsts] {
      set group [$inst getGroup]
      set inst_name [$inst getName]
      if {$group != "NULL" && (![dict exists $groups_before $inst_name] || [dict get $groups_before $inst_name] != $group)} {
        $group removeInst $inst
        incr ungrouped
      }
    }
    puts "ECO: legalizing failed again; $ungrouped cells that joined a fence in this round leave it"
    set placed [expr {![catch {detailed_placement}]}]
  }
  if {!$placed} {
    set fences {}
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set reverted 0
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {![dict exists $::eco_held $inst_name] || [dict get $::eco_held $inst_name] == [[$inst getMaster] getName]} {
        continue
      }
      set box [$inst getBBox]
      set inside [expr {[$inst getGroup] != "NULL"}]
      foreach fence $fences {
        lassign $fence x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set inside 1
        }
      }
      if {$inside} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $::eco_held $inst_name]]
        $inst setPlacementStatus LOCKED
        incr reverted
      }
    }
    puts "ECO: legalizing failed again; $reverted cells sized up in or across fences go back to their size"
    set placed [expr {![catch {detailed_placement}]}]
  }
  if {!$placed} {
    set reverted 0
    foreach inst [$block getInsts] {
      set inst_name [$inst getName]
      if {[dict exists $::eco_held $inst_name] && [dict get $::eco_held $inst_name] != [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $::eco_held $inst_name]]
        $inst setPlacementStatus LOCKED
        incr reverted
      }
    }
    puts "ECO: legalizing failed again; the other $reverted cells sized up go back to their size too"
    set placed [expr {![catch {detailed_placement}]}]
  }
  if {!$placed} {
    puts "ECO: legalizing failed again; legalizing with every cell free"
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] == "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    detailed_placement
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::eco_held [$inst getName]] && [$inst getPlacementStatus] == "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type != "SIGNAL" && $type != "CLOCK"} {
      continue
    }
    set net_name [$net getName]
    if {[dict exists $::eco_pins $net_name] && [dict get $::eco_pins $net_name] == [net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "ECO: $rerouted nets to route again"
  global_route -end_incremental -allow_congestion
  route_detail $name

  # Repair the antenna ratios of the routed nets with diodes, as the
  # routing stage does; signoff-2 found 27 nets over the ratio after
  # route-16's ECO stage, the worst on a net that its repair had added
  # (wire30264/A)
  set round 0
  while {$antenna && [check_antennas] && $round < 5} {
    incr round
    repair_antennas
    route_detail ${name}_antenna$round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
  time_routed_wires $name.odb $name
}

# Take the wires off the signal nets that the last call's markers name, so
# that the next call routes them afresh from their guides. On repairs-5 the
# last call's 64 iterations left 6 markers on two pairs of nets in place.
proc clear_marker_nets {} {
  if {![info exists ::eco_last_drc] || ![file readable $::eco_last_drc]} {
    return 0
  }
  set block [ord::get_db_block]
  set stream [open $::eco_last_drc]
  set cleared {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net == "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$net getWire] != "NULL" && [lsearch -exact $cleared $name] < 0} {
        odb::dbWire_destroy [$net getWire]
        lappend cleared $name
      }
    }
  }
  close $stream
  puts "ECO: wires taken off [llength $cleared] nets named by markers: [join $cleared {, }]"
  return [llength $cleared]
}

# Route what the last round left
proc clean_routing {name} {
  set markers [last_route_markers]
  if {$markers == 0} {
    puts "ECO: the last routing call left no marker"
    return
  }
  set iterations 64
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    set iterations $::env(DETAILED_ROUTE_END_ITERATION)
  }
  puts "ECO: the last routing call left $markers markers; routing again with a bound of $iterations iterations"
  route_detail $name $iterations
  set round 0
  while {[check_antennas] && $round < 5} {
    incr round
    repair_antennas
    route_detail ${name}_antenna$round $iterations
  }
  for {set attempt 1} {$attempt <= 2 && [last_route_markers] != 0} {incr attempt} {
    if {[clear_marker_nets] == 0} {
      break
    }
    route_detail ${name}_fresh$attempt $iterations
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log
  puts "ECO: [last_route_markers] markers after the last routing call"
  orfs_write_db $::env(RESULTS_DIR)/$name.odb
  time_routed_wires $name.odb $name
}

source $::env(FLOW_SCRIPTS)/fence_new_cells.tcl
source $::env(FLOW_SCRIPTS)/fence_keep.tcl

# The routed database with its supply joined is the fallback
set start_setup $setup_slack
set start_tns [total_negative_slack -max]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_start.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

if {$setup_slack < $::env(SETUP_SLACK_MARGIN) || $hold_slack < $::env(HOLD_SLACK_MARGIN) || $design_violations > 0} {
  remove_fillers

  # Round 1: fanout, slew and capacitance by the repair's own means, with
  # buffers where a net has too many loads; its new nets have no extracted
  # wires yet, so round 2 sizes them on the extraction of round 1
  hold_cells
  detach_diodes
  repair_design -slew_margin 10 -cap_margin 10
  size_for_limits
  attach_diodes
  route_changes 5_4_eco_round1

  # Round 2: on the wires of round 1, drivers sized for every limit, then
  # setup by sizing and pin swaps only (no new nets, so the extracted wires
  # stay valid), then hold buffers, which are short nets beside their loads
  hold_cells
  size_for_limits
  size_clock_drivers
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -sequence "sizeup,swap" -max_passes 10
  size_for_limits
  repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -max_passes 5
  route_changes 5_4_eco_round2 1

  # Round 3: the setup paths that sizing could not mend, now with buffers
  # too, on the wires of round 2. Changed nets are timed by global routing
  # until they are routed and extracted. On eco-5 round 2's sizing reached
  # -0.117 ns before routing, and its 1,003 rerouted nets left -0.42 ns after
  # it, at clock gate enables at the end of long nets.
  #
  # The buffering move builds each net's tree from its global route, and
  # stops the repair (RSZ-0074) when a load is off that route. On the
  # release build's round 2 database (twelve threads) it stopped on one
  # unchanged net six times over, since routing the changed nets again
  # leaves that net's route as it was. Connecting its driver again, so that
  # incremental global routing takes it, did not help either: on repairs-4's
  # round 3 the repair stopped on net _12924_ in all ten tries at -0.547 ns.
  # The net named in the message is now marked do-not-touch for the rest of
  # the round, so that the repair passes it by, and is released afterwards.
  #
  # The pin swap move checks only its own cell's mark, so on repairs-5 it
  # then stopped six times (ODB-0372) on an input of a cell on the marked
  # net. Such a cell is marked as well for the rest of the round.
  if {[worst_slack -max] < 0} {
    hold_cells
    set passed_by {}
    set passed_by_cells {}
    for {set try 1} {$try <= 10} {incr try} {
      utl::teeStringBegin
      set failed [catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -repair_tns 100 -sequence "sizeup,swap,buffer" -max_passes 10} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      set stale "none named"
      if {[regexp {global routes for pin '[^']+' and net '([^']+)'} $output -> stale]} {
        set net [[ord::get_db_block] findNet $stale]
        if {$net != "NULL" && ![$net isDoNotTouch]} {
          $net setDoNotTouch 1
          lappend passed_by $net
        }
      }
      if {[regexp {disconnect iterm (\S+)/[^/\s]+ of dont_touch net (\S+)} "$output $message" -> cell_name stale]} {
        set inst [[ord::get_db_block] findInst $cell_name]
        if {$inst != "NULL" && ![$inst isDoNotTouch]} {
          $inst setDoNotTouch 1
          lappend passed_by_cells $inst
        }
        set stale "$stale, cell $cell_name"
      }
      puts [format "ECO: round 3 setup repair stopped in try %d (%s, net %s) at %.3f ns; that net is left as it is and the changed nets are routed again globally" \
        $try $message $stale [worst_slack -max]]
      global_route -end_incremental -allow_congestion
      global_route -start_incremental -allow_congestion
    }
    foreach net $passed_by {
      $net setDoNotTouch 0
    }
    foreach inst $passed_by_cells {
      $inst setDoNotTouch 0
    }
    size_for_limits
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -repair_tns 100 -max_passes 5
    route_changes 5_4_eco_round3 1
  }

  clean_routing 5_4_eco_clean

  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # Keep the result unless the extracted setup came out worse than the
  # routing stage's, by worst and total slack both
  set end_setup [worst_slack -max]
  set end_tns [total_negative_slack -max]
  puts [format "ECO: setup %.3f ns (TNS %.1f ns) before, %.3f ns (TNS %.1f ns) after" \
    $start_setup $start_tns $end_setup $end_tns]
  if {$end_setup < $start_setup && $end_tns < $start_tns} {
    puts "ECO: worse than the routed database; the routed database is kept"
    file copy -force $::env(RESULTS_DIR)/5_4_eco_start.odb $::env(RESULTS_DIR)/5_route.odb
  } else {
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    connect_held_cells
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  }
} else {
  puts "ECO: setup and hold met with their margins, nothing to change"
  file copy -force $::env(RESULTS_DIR)/5_4_eco_start.odb $::env(RESULTS_DIR)/5_route.odb
}
