set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/$stage.odb

# extracted wires reach the timer through a SPEF file, and the constraints are read after them so that
# the port budgets count from the routed tree
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef $::env(FLOW_REPORT).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

# registers at a port
# the search runs through buffers, inverters and logic from an input to the registers it loads, and
# from an output back to the registers that drive it, and stops at the first register on each branch
proc port_registers {bterm} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  set forward [expr {[$bterm getIoType] == "INPUT"}]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# clock arrival at every register, for the mean of each clock
set arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set iterm [clock_pin $inst]
  if {$iterm == ""} {
    continue
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  dict lappend arrivals [get_property $clocks full_name] [get_property $pin arrival_max_rise]
}

set limit_ps $::env(PORT_SKEW_LIMIT_PS)
set report [open $::env(FLOW_REPORT) w]
puts $report "corner $corner, limit $limit_ps ps from the mean arrival of the clock's registers"
puts $report [format "%-10s %-8s %-12s %8s %8s %8s %8s %8s %8s  %s" group kind clock count mean_all min max spread worst_off worst]
set faults 0

# clock gates whose enable a port reaches are listed apart and not judged here: their clock pin lies
# ahead of the registers they feed by design, and the gating check in timing covers them
foreach group {req_ rsp_ mem_ ring_in_ ring_out_} {
  foreach kind {registers gates} {
  set by_clock {}
  foreach bterm [$block getBTerms] {
    if {![string match $group* [$bterm getName]]} {
      continue
    }
    foreach inst [port_registers $bterm] {
      if {[string match ICG* [[$inst getMaster] getName]] != ($kind == "gates")} {
        continue
      }
      set iterm [clock_pin $inst]
      if {$iterm == ""} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        puts $report "fault: [$inst getName] at $group has [llength $clocks] clocks"
        incr faults
        continue
      }
      dict set by_clock [get_property $clocks full_name] [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  if {[dict size $by_clock] == 0 && $kind == "registers"} {
    puts $report "fault: no register found at the $group ports"
    incr faults
  }
  dict for {clock registers} $by_clock {
    set all [dict get $arrivals $clock]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set values [dict values $registers]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set off [expr {max($high - $mean, $mean - $low)}]
    set worst ""
    dict for {name arrival} $registers {
      if {abs($arrival - $mean) == $off} {
        set worst $name
      }
    }
    puts $report [format "%-10s %-8s %-12s %8d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $group $kind $clock \
      [llength $values] $mean $low $high [expr {$high - $low}] $off $worst]
    if {$off > $limit_ps && $kind == "registers"} {
      incr faults
    }
  }
  }
}
puts $report "faults $faults"
close $report
puts "port clocks: $corner, $faults faults"
if {$faults > 0} {
  utl::error FLW 961 "port registers lie more than $limit_ps ps from their clock's mean arrival at $corner"
}
