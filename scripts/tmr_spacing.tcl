# Spacing of triplicated copies
set spacing_um 15.0

if {![info exists ::env(SPACING_DB)] || ![file readable $::env(SPACING_DB)]} {
  puts "FAIL tmr_spacing: set SPACING_DB to a placed or routed database"
  exit 1
}
puts "tmr_spacing: reading $::env(SPACING_DB)"
source [file dirname [info script]]/read_design.tcl
read_design $::env(SPACING_DB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set spacing [expr {$spacing_um * $microns}]

# Sort the cells of each copy into groups. A copy is a roc_tmr_copy
# (g_copy, g_pointer, g_read_pointer, g_write_pointer), one of the three reset
# synchronizers of a domain, or one synchronizer of a voting synchronizer.
set groups {}
set unplaced {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\[([0-2])\]\.u_copy([./].*)$} $name -> head copy tail]} {
    set key "$head\[*\].u_copy"
  } elseif {[regexp {^(.*\.g_reset)\[([0-2])\]\.(u_[a-z]+_reset)([./].*)$} $name -> head copy unit tail]} {
    set key "$head\[*\].$unit"
  } elseif {[regexp {^(.*)[./]u_sync_copy([0-2])([./].*)$} $name -> head copy tail]} {
    set key "$head.u_sync_copy*"
  } else {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  set storage [expr {[$master findMTerm CLK] != "NULL" || [$master findMTerm GATE] != "NULL"}]
  dict lappend groups $key $copy [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $storage]
}
if {$unplaced != {}} {
  puts "FAIL tmr_spacing: [llength $unplaced] cells of triplicated copies are not placed, first [lindex $unplaced 0]"
  exit 1
}
if {[dict size $groups] == 0} {
  puts "FAIL tmr_spacing: no triplicated copies found"
  exit 1
}

# Measure every pair of sibling copies, edge to edge
proc gap {a b} {
  lassign $a - ax1 ay1 ax2 ay2
  lassign $b - bx1 by1 bx2 by2
  set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
  set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
  return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

set worst 1e12
set worst_where ""
set worst_storage 1e12
set close_pairs 0
set broken 0
set cells 0
dict for {key members} $groups {
  set copies {}
  foreach {copy cell} $members {
    dict lappend copies $copy $cell
    incr cells
  }
  if {[lsort [dict keys $copies]] != {0 1 2}} {
    puts "violation: $key has copies [lsort [dict keys $copies]] placed, not three"
    incr broken
    continue
  }
  foreach {a b} {0 1 0 2 1 2} {
    set nearest 1e12
    set nearest_cells {}
    set close 0
    foreach one [dict get $copies $a] {
      foreach other [dict get $copies $b] {
        set distance [gap $one $other]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_cells [list [lindex $one 0] [lindex $other 0]]
        }
        if {[lindex $one 5] && [lindex $other 5] && $distance < $worst_storage} {
          set worst_storage $distance
        }
        if {$distance < $spacing} {
          incr close
        }
      }
    }
    if {$nearest < $worst} {
      set worst $nearest
      set worst_where "$key, copies $a and $b"
    }
    if {$close > 0} {
      incr close_pairs $close
      puts [format "violation: %s copies %d and %d, %d cell pairs closer than %.0f um, nearest %.2f um (%s and %s)" \
        $key $a $b $close $spacing_um [expr {$nearest / $microns}] {*}$nearest_cells]
    }
  }
}

# Report
puts [format "tmr_spacing: %d groups, %d cells, nearest flops or clock gates of sibling copies %.2f um apart" \
  [dict size $groups] $cells [expr {$worst_storage / $microns}]]
set verdict [expr {$close_pairs == 0 && $broken == 0 ? "PASS" : "FAIL"}]
puts [format "%s tmr_spacing: worst %.2f um (%s), %d cell pairs closer than %.0f um, %d incomplete groups" \
  $verdict [expr {$worst / $microns}] $worst_where $close_pairs $spacing_um $broken]
exit [expr {$verdict != "PASS"}]
