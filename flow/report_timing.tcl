set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set step [string index $stage 0]

# one corner a session
# the port budgets count from the register nearest the mean clock arrival, which is chosen for each
# corner alone, as at sign-off. behind the tree setup and hold are both reported.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
if {$step >= 4} {
  set ::clock_tree_built 1
}
read_db $::env(RESULTS_DIR)/$stage.odb

# parasitics of the stage
# they come ahead of the constraints, because the port budgets count from the clock arrivals that
# the constraints find when they are read. extracted wires reach the timer through a SPEF file.
# FLOW_WIRES=placement times a routed stage on the placement estimate, whose clock follows
# extraction within a few ps where the global-route estimate runs 17 to 43 ps late.
set placement_wires [expr {[info exists ::env(FLOW_WIRES)] && $::env(FLOW_WIRES) == "placement"}]
source $::env(SET_RC_TCL)
if {$step < 5 || $placement_wires} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage == "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  set spef $::env(RESULTS_DIR)/$stage.$mode.$corner.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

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
# the estimate is made again, since it prices clock nets apart once the constraints name the clocks
if {$step < 5 || $placement_wires} {
  estimate_parasitics -placement
} elseif {$stage == "5_1_grt"} {
  estimate_parasitics -global_routing
}

set prefix $::env(REPORTS_DIR)/$stage.$mode.$corner[expr {$placement_wires ? ".placement" : ""}]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $prefix.setup.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $prefix.ends.txt
if {$step >= 4} {
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $prefix.hold.txt
  report_clock_latency -digits 1 > $prefix.clocks.txt
  report_clock_skew -digits 1 >> $prefix.clocks.txt
  report_clock_skew -hold -digits 1 >> $prefix.clocks.txt
}
check_setup -verbose > $prefix.constraints.txt
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.txt
set unconstrained [llength [lsearch -all -regexp [split [exec cat $prefix.unconstrained.txt] \n] {^  }]]

set report [open $prefix.figures.txt w]
puts $report [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
if {$step >= 4} {
  puts $report [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
  puts $report [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
}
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
