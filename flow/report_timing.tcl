set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# constraints that match nothing
# each query of the constraints is run once for every pattern it names, and a pattern that finds
# nothing is recorded, since a list with one dead pattern still returns the others.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {[llength $args] > 0 && ![string match -* $patterns] && [lsearch -glob $options -of_objects] < 0} {
      foreach pattern $patterns {
        if {[llength [sdc_COMMAND -quiet {*}$options $pattern]] == 0} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    return [sdc_COMMAND {*}$args]
  }]
}
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}

source $::env(SET_RC_TCL)
estimate_parasitics -placement

set prefix $::env(REPORTS_DIR)/$stage.$mode
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $prefix.setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.ends.txt
check_setup -verbose > $prefix.constraints.txt
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.txt
set unconstrained [llength [lsearch -all -regexp [split [exec cat $prefix.unconstrained.txt] \n] {^  }]]

set report [open $prefix.figures.txt w]
puts $report [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $report "unconstrained_endpoints $unconstrained"
puts $report "unmatched_constraints [llength $::unmatched]"
foreach item $::unmatched {
  puts $report "  $item"
}
close $report
puts [exec cat $prefix.figures.txt]

if {$unconstrained > 0 || [llength $::unmatched] > 0} {
  utl::error FLW 931 "$mode: $unconstrained unconstrained endpoints and [llength $::unmatched] constraints that match nothing"
}
