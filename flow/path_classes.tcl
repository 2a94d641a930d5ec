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
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SET_RC_TCL)

# wires of the stage
# the global-route database is timed on its routes too. the placement estimate prices every signal
# wire at the platform's mean of 32 ohm/um, about twice what long nets get on M6 and M7, and reads
# them far slower than routed, where the routes follow the routed slack of each class within 30 ps.
if {[string index $stage 0] >= 5 && $stage != "5_1_grt"} {
  set wire_kinds {extracted}
} elseif {$stage == "5_1_grt"} {
  set wire_kinds {placement global_route}
} else {
  set wire_kinds {placement}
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

# classes on each kind of wires, with the worst path of each class in full
# the constraints are read again for each kind, because the port budgets count from the clock
# arrivals that they find when they are read
set details [open $report_file.paths w]
close $details
foreach wires $wire_kinds {
  if {$wires == "extracted"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set spef $report_file.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    file delete $spef
    read_sdc $::env(FLOW_SDC)
  } elseif {$wires == "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
    read_sdc $::env(FLOW_SDC)
    estimate_parasitics -global_routing
  }

  foreach class $classes {
    set count($wires,$class) 0
    set near_count($wires,$class) 0
    set total($wires,$class) 0.0
    set worst($wires,$class) {}
  }
  set failing($wires) 0
  set worst_slack($wires) [sta::worst_slack -$check]

  set paths [find_timing_paths -path_delay $check -group_path_count 200000 -endpoint_path_count 1 -slack_max $near]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    incr near_count($wires,$class)
    if {$worst($wires,$class) == "" || $slack < [lindex $worst($wires,$class) 0]} {
      set worst($wires,$class) [list $slack $start $end]
    }
    if {$slack < 0} {
      incr failing($wires)
      incr count($wires,$class)
      set total($wires,$class) [expr {$total($wires,$class) + $slack}]
    }
  }

  foreach class $classes {
    if {$near_count($wires,$class) > 0} {
      lassign $worst($wires,$class) slack start end
      set from [expr {[string first / $start] < 0 ? [get_ports $start] : [get_pins $start]}]
      set to [expr {[string first / $end] < 0 ? [get_ports $end] : [get_pins $end]}]
      set details [open $report_file.paths a]
      puts $details "#### $class, $wires wires"
      close $details
      report_checks -path_delay $check -from $from -to $to -format full_clock_expanded -digits 1 -fields {fanout cap slew} >> $report_file.paths
    }
  }
}

set report [open $report_file w]
puts $report "# $stage, $corner corner, [expr {$check == "max" ? "setup" : "hold"}], ZC_CONFIG [expr {[info exists ::env(ZC_CONFIG)] ? $::env(ZC_CONFIG) : "base"}]"
foreach wires $wire_kinds {
  puts $report [format "worst_slack_ps %s %.1f" $wires $worst_slack($wires)]
}
foreach wires $wire_kinds {
  puts $report [format "failing_endpoints %s %d" $wires $failing($wires)]
}
puts $report [format "%-18s %-13s %8s %8s %9s %10s  %s" class wires failing "<${near}ps" worst_ps tns_ps "worst path"]
foreach class $classes {
  foreach wires $wire_kinds {
    if {$near_count($wires,$class) == 0} {
      puts $report [format "%-18s %-13s %8d %8d %9s %10s" $class $wires 0 0 - -]
    } else {
      lassign $worst($wires,$class) slack start end
      puts $report [format "%-18s %-13s %8d %8d %9.1f %10.1f  %s -> %s" $class $wires $count($wires,$class) \
        $near_count($wires,$class) $slack $total($wires,$class) $start $end]
    }
  }
}
close $report
puts [exec cat $report_file]
