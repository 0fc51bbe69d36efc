# Cells in the orientation of their rows

# A cell that a script fixed in place keeps the orientation it was given. One
# that does not match its row puts its supply pins on the other rail.
set block [ord::get_db_block]
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE" || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      if {[$inst getOrient] != [$row getOrient]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        puts "Turned [$inst getName] to [$row getOrient]"
        incr turned
      }
      break
    }
  }
}
puts "Cells turned to their rows: $turned"

# Bound the router's iterations and the antenna rounds after it. route-3
# still had 1,409 markers after nine iterations of 10 to 14 minutes, most of
# them in one crowded spot that more iterations did not clear; what is left
# at the bound goes to sign-off as DRC markers rather than holding the run.
set ::env(DETAILED_ROUTE_END_ITERATION) 16
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) 2
