# Fences for cells added to triplicated copies

# Put each cell that no group holds into the fence of the copy that it
# serves: a cell whose name carries a copy's path, or whose loads all sit
# in one fence. Tree and repair buffers join no group by themselves, and the
# legalizer then keeps them out of the fences, so that a copy's leaf buffer
# or hold buffer could land beside a sibling copy. Only cells within reach
# (um) of the fence join: a repeater that the copy drives far away would be
# pulled back across the chip, and a scan lockup latch belongs to the chain.
# A cell named inside a copy joins from any distance, though, once it stands
# within twice the spacing (30 um) of a sibling's fence. Fences are filled
# to fill_limit of their area at most; a cell that finds no room is counted
# and left where it is.
proc fence_new_cells {{reach 100.0} {fill_limit 0.9}} {
  set block [ord::get_db_block]
  set fence_new_cells::reach [expr {$reach * [$block getDbUnitsPerMicron]}]

  # Map each copy's path and fence from the cells already fenced
  set room [dict create]
  set copy_groups [dict create]
  set triplets [dict create]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      set used 0.0
      foreach member [$group getInsts] {
        set master [$member getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        set name [string map {\\ ""} [$member getName]]
        if {[regexp {^(.*\[[0-2]\]\.u_copy)[./]} $name -> path]
            || [regexp {^(.*\.g_reset\[[0-2]\]\.u_[a-z]+_reset)[./]} $name -> path]
            || [regexp {^(.*[./]u_sync_copy[0-2])[./]} $name -> path]} {
          dict set copy_groups $path $group
          regsub {copy([0-2])$|\[([0-2])\]([^\[]*)$} $path {*\3} triplet
          dict set triplets $triplet $group 1
        }
      }
      set area 0.0
      foreach box [$region getBoundaries] {
        set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
      }
      dict set room $group [expr {$fill_limit * $area - $used}]
    }
  }

  # Collect the candidates
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] == "NULL" && ![$inst isFixed] && [[$inst getMaster] getType] == "CORE"} {
      lappend candidates $inst
    }
  }

  # Join cells named inside a copy first, then cells whose loads lie in one
  # fence, again until no more join, since a tree joins from its leaves up
  set joined 0
  set full 0
  set far 0
  set remaining {}
  foreach inst $candidates {
    set name [string map {\\ ""} [$inst getName]]
    set target "NULL"
    if {![regexp {u_copy|_reset|u_sync_copy} $name]} {
      lappend remaining $inst
      continue
    }
    dict for {path group} $copy_groups {
      if {[string first $path $name] >= 0} {
        set target $group
        regsub {copy([0-2])$|\[([0-2])\]([^\[]*)$} $path {*\3} triplet
        break
      }
    }
    if {$target == "NULL"} {
      lappend remaining $inst
      continue
    }
    set near_sibling 0
    foreach sibling [dict keys [dict get $triplets $triplet]] {
      if {$sibling != $target && [fence_new_cells::distance $inst $sibling] < 30.0 * [$block getDbUnitsPerMicron]} {
        set near_sibling 1
      }
    }
    switch [fence_new_cells::join_group $inst $target room $near_sibling] {
      joined {incr joined}
      full {incr full}
      far {incr far}
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    set next {}
    foreach inst $remaining {
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] != $inst} {
            lappend groups [[$other getInst] getGroup]
          }
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] != 1 || [lindex $groups 0] == "NULL"} {
        lappend next $inst
        continue
      }
      switch [fence_new_cells::join_group $inst [lindex $groups 0] room] {
        joined {
          incr joined
          set changed 1
        }
        full {incr full}
        far {lappend next $inst}
      }
    }
    set remaining $next
  }
  puts "fence_new_cells: $joined cells joined the fences of their copies, $full found no room, $far named inside a copy stay out of reach"
  return $joined
}

namespace eval fence_new_cells {
  variable reach
}

# Distance in database units from a cell's center to a group's fence
proc fence_new_cells::distance {inst group} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance 1e12
  foreach fence [[$group getRegion] getBoundaries] {
    set dx [expr {max(0, max([$fence xMin] - $x, $x - [$fence xMax]))}]
    set dy [expr {max(0, max([$fence yMin] - $y, $y - [$fence yMax]))}]
    set distance [expr {min($distance, $dx + $dy)}]
  }
  return $distance
}

proc fence_new_cells::join_group {inst group room_name {anywhere 0}} {
  variable reach
  upvar $room_name room
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {!$anywhere && [distance $inst $group] > $reach} {
    return far
  }
  if {![dict exists $room $group] || [dict get $room $group] < $area} {
    return full
  }
  $group addInst $inst
  dict set room $group [expr {[dict get $room $group] - $area}]
  return joined
}
