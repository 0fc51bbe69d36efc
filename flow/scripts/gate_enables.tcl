# Clock gate enables against the tree

namespace eval gate_enables {}

# Clock path of a pin up to its root, as a list of the cells that drive it,
# nearest first
proc gate_enables::clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {$inst in $cells} {
      break
    }
    lappend cells $inst
    set input "NULL"
    foreach pin {CLK A A0 A1} {
      if {[$inst findITerm $pin] != "NULL" && [[$inst findITerm $pin] getNet] != "NULL"} {
        set input [$inst findITerm $pin]
        break
      }
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# List every clock gate whose enable has less setup slack than a limit:
# the worst enable path's slack, the gate's clock arrival, the launching
# register's clock arrival, and the balancing stages and gates that lie on
# the register's clock path below the point that it shares with the gate's
proc gate_enables::report {{limit 0.3} {label ""}} {
  set block [ord::get_db_block]
  set enables {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] != "NULL"} {
      lappend enables [string map {\\ ""} "[$inst getName]/GATE"]
    }
  }
  set ends [find_timing_paths -to [get_pins $enables] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  puts [format "gate_enables: %s %d of %d clock gate enables under %.2f ns of setup slack" \
    $label [llength $ends] [llength $enables] $limit]
  puts "gate_enables: slack gate_clk launch_clk gap early_stages gates_between behind_gate gate launch"
  # Take what is needed from the path ends before any other query, which
  # may update the timing and free them
  set rows {}
  foreach end $ends {
    lappend rows [list [get_property $end slack] [get_property $end endpoint] \
      [get_property $end startpoint] [expr {[$end target_clk_delay] * 1e9}]]
  }
  foreach row $rows {
    lassign $row slack gate_pin launch_pin gate_clock
    set gate [sta::sta_to_db_inst [get_cells -of_objects $gate_pin]]
    set launch_inst [expr {[string first / [get_full_name $launch_pin]] < 0 ? "" : [get_cells -of_objects $launch_pin]}]
    set launch_clock 0.0
    set stages 0
    set gates 0
    set behind "no"
    set clock_pin [expr {$launch_inst == "" ? "" : [get_pins -quiet -of_objects $launch_inst -filter "name == CLK"]}]
    if {$clock_pin != ""} {
      set launch_clock [get_property $clock_pin arrival_max_rise]
      set gate_path [list $gate {*}[clock_cells [$gate findITerm CLK]]]
      foreach cell [clock_cells [[sta::sta_to_db_inst $launch_inst] findITerm CLK]] {
        if {$cell in $gate_path} {
          set behind [expr {$cell == $gate ? "yes" : "no"}]
          break
        }
        if {[regexp {^clock_(early|gate_delay)_} [$cell getName]]} {
          incr stages
        } elseif {[[$cell getMaster] findMTerm GCLK] != "NULL"} {
          incr gates
        }
      }
    }
    puts [format "gate_enables: %7.3f %6.3f %6.3f %6.3f %3d %2d %-3s %s %s" $slack $gate_clock \
      $launch_clock [expr {$launch_clock - $gate_clock}] $stages $gates $behind \
      [get_full_name $gate_pin] [get_full_name $launch_pin]]
  }
}
