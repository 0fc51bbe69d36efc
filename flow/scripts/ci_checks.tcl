# Constraint and supply checks of the placed design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set failed 0

# Read the constraints, failing on any query that matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::sta::$command ::sta::sdc_$command
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set found [sdc_COMMAND {*}$args]
    if {$found == {} && "-quiet" ni $args} {
      puts "FAIL constraints: COMMAND $args matches nothing"
      incr ::failed
    }
    return $found
  }]
  rename ::$command {}
  proc ::$command {args} "return \[::sta::$command {*}\$args\]"
}
read_sdc $::env(SDC_FILE)
puts "Read $::env(SDC_FILE)"

# Every endpoint is timed, the forwarded clock's own port aside
set report $::env(REPORTS_DIR)/ci_check_setup_[file rootname [file tail $::env(SDC_FILE)]].rpt
check_setup -verbose -unconstrained_endpoints > $report
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set unconstrained {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  set name [string trim $line]
  if {[string match "  *" $line] && $name ni $sources} {
    lappend unconstrained $name
  }
}
close $file
if {$unconstrained != {}} {
  puts "FAIL constraints: [llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0], all in $report"
  incr failed
} else {
  puts "PASS constraints: every endpoint is constrained"
}

# Every supply pin is on a net of its kind, and each supply net forms one grid
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        if {[incr loose] <= 5} {
          puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if {$loose > 0} {
  puts "FAIL supply: $loose supply pins off their nets"
  incr failed
} else {
  puts "PASS supply: every supply pin on its net"
}
# Check the grid alone, since cells are legal only after detailed placement
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt} message]} {
    puts "FAIL supply: $net grid, $message"
    incr failed
  } else {
    puts "PASS supply: $net grid connected"
  }
}

if {$failed > 0} {
  puts "Constraint and supply checks: $failed failed"
  exit 1
}
puts "Constraint and supply checks passed"
