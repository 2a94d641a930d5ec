# failing endpoints of a stage sorted by path class, at one corner a session
# setup is judged at the slow corner and hold at the fast one. each failing endpoint's worst path is
# put into the first class that it fits, in this order: port paths, clock-gate enables, paths into the
# macros (tag compare to bank enables, addresses, write data), macro reads, the crossbars, and the
# other paths between registers. the worst path of each class is written out in full. endpoints within
# FLOW_NEAR_PS of failing are counted too, as the classes that a tighter clock reaches next.
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set report_file $::env(FLOW_REPORT)
set check [expr {$corner == "fast" ? "min" : "max"}]
set near [expr {[info exists ::env(FLOW_NEAR_PS)] ? $::env(FLOW_NEAR_PS) : 50}]

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set routed [expr {[string index $stage 0] >= 5 && $stage != "5_1_grt"}]
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_db $::env(RESULTS_DIR)/$stage.odb

# extracted wires on a routed stage, the placement estimate before
source $::env(SET_RC_TCL)
if {$routed} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set spef $report_file.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc $::env(FLOW_SDC)
if {!$routed} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

proc pin_parts {pin_name} {
  # instance and pin of a leaf pin, or {} and the port's name
  set cut [string last / $pin_name]
  if {$cut < 0} {
    return [list {} $pin_name]
  }
  return [list [string range $pin_name 0 [expr {$cut - 1}]] [string range $pin_name [expr {$cut + 1}] end]]
}

proc inst_master {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    utl::error FLW 941 "no instance $inst_name in the database"
  }
  return [$inst getMaster]
}

proc path_class {start end} {
  lassign [pin_parts $start] start_inst start_pin
  lassign [pin_parts $end] end_inst end_pin
  if {$start_inst == "" || $end_inst == ""} {
    return port
  }
  set end_master [inst_master $end_inst]
  if {[string match ICG* [$end_master getName]]} {
    return clock_gate_enable
  }
  if {[$end_master isBlock]} {
    return macro_input
  }
  if {[[inst_master $start_inst] isBlock]} {
    return macro_read
  }
  if {[string match *xbar* $start_inst] || [string match *xbar* $end_inst]} {
    return crossbar
  }
  return register
}

set classes {port clock_gate_enable macro_input macro_read crossbar register}
foreach class $classes {
  set count($class) 0
  set near_count($class) 0
  set total($class) 0.0
  set worst($class) {}
}

set paths [find_timing_paths -path_delay $check -group_path_count 200000 -endpoint_path_count 1 -slack_max $near]
set failing 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  incr near_count($class)
  if {$worst($class) == "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end]
  }
  if {$slack < 0} {
    incr failing
    incr count($class)
    set total($class) [expr {$total($class) + $slack}]
  }
}

set report [open $report_file w]
puts $report "# $stage, $corner corner, [expr {$check == "max" ? "setup" : "hold"}], ZC_CONFIG [expr {[info exists ::env(ZC_CONFIG)] ? $::env(ZC_CONFIG) : "base"}]"
puts $report [format "worst_slack_ps %.1f" [sta::worst_slack -$check]]
puts $report [format "failing_endpoints %d" $failing]
puts $report [format "%-18s %8s %8s %9s %10s  %s" class failing "<${near}ps" worst_ps tns_ps "worst path"]
foreach class $classes {
  if {$near_count($class) == 0} {
    puts $report [format "%-18s %8d %8d %9s %10s" $class 0 0 - -]
  } else {
    lassign $worst($class) slack start end
    puts $report [format "%-18s %8d %8d %9.1f %10.1f  %s -> %s" $class $count($class) $near_count($class) $slack $total($class) $start $end]
  }
}
close $report

# the worst path of each class in full
set details [open $report_file.paths w]
close $details
foreach class $classes {
  if {$near_count($class) > 0} {
    lassign $worst($class) slack start end
    set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
    set details [open $report_file.paths a]
    puts $details "#### $class"
    close $details
    report_checks -path_delay $check -from $from -to $to -format full_clock_expanded -digits 1 -fields {fanout cap slew} >> $report_file.paths
  }
}
puts [exec cat $report_file]
