set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)

# one corner a session, as for the timing models
switch $corner {
  ss { set libs $::env(SLOW_LIB_FILES) }
  tt { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff { set libs $::env(FAST_LIB_FILES) }
}
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics, extracted as for the handed-off SPEF
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/handoff_sdc_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

# functional constraints as sign-off reads them
# the driving cells are left out, as in the handed-off files, because the one on clk moves every
# register's clock arrival. the arrivals below are then the ones that a reader of those files sees.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
set SIGNOFF_MODE func
read_sdc $::env(FLOW_FUNC_SDC)

# reference register of each clock
# its port budgets count from the clock arrival at the register nearest the mean, as at sign-off, where
# the timer takes that arrival late for the -max delays and early for the -min delays. the shift mode
# changes no clock path, so it takes the same registers and arrivals.
set arrivals {}
foreach clock {clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  set name [get_full_name $reference]
  sta::redirect_string_begin
  report_arrival -digits 3 $reference
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $name"
  }
  set mean [format %.3f [mean_clock_arrival $clock]]
  dict set arrivals $clock [list $name $mean $early $late]
  puts "handoff sdc: $corner $clock mean $mean ps, reference $name early $early late $late ps"
}

# handed-off file of a mode
# the configuration's budgets are written in, the driving cells are left out, the clocks are
# propagated and every port delay counts from the reference register's arrival. a line that would
# still need the sign-off helper or the environment stops the hand-off.
proc port_delay {clock line} {
  if {![regexp {^(\s*)(set_(input|output)_delay) \{\*\}\$\w+ (-max |-min )?(\S+) (.+)$} $line -> indent name kind side value ports]} {
    error "cannot write the port delay without the helper: $line"
  }
  set sides [expr {$side eq "" ? {-max -min} : [list [string trim $side]]}]
  set lines {}
  foreach side $sides {
    set edge [expr {$side eq "-max" ? "late" : "early"}]
    set sign [expr {$kind eq "input" ? "+" : "-"}]
    lappend lines "$indent$name -clock $clock $side \[expr {$value $sign \$${clock}_$edge}\] $ports"
  }
  return $lines
}

# the configuration's entry of the budget table
proc budgets {} {
  set table constraints/girvan_zc_budgets.tcl
  set reader [interp create]
  $reader eval [list set ZC_CONFIG $::env(ZC_CONFIG)]
  $reader eval [list source $table]
  set file [open $table]
  set names [regexp -all -inline -line {^\s*set (\w+) } [read $file]]
  close $file
  set lines {}
  foreach {match name} $names {
    set line "set $name [$reader eval [list set $name]]"
    if {$name ne "ZC_CONFIG" && $line ni $lines} {
      lappend lines $line
    }
  }
  interp delete $reader
  return $lines
}

proc write_handoff {source target corner arrivals} {
  set file [open $source]
  set lines [split [string trimright [read $file]] \n]
  close $file

  set sides {}
  set out {}
  set skip 0
  set keep 0
  foreach line $lines {
    if {$skip} {
      if {$line eq "\}"} {
        set skip 0
      }
      continue
    }
    if {$keep && $line eq "\}"} {
      set keep 0
      continue
    }
    if {$keep} {
      if {[regexp {^\s*#} $line]} {
        continue
      }
      set line [regsub {^    } $line {}]
    }
    if {$line eq "source constraints/girvan_zc_budgets.tcl"} {
      lappend out {*}[budgets]
    } elseif {[string match set_driving_cell* $line]} {
      continue
    } elseif {$line eq "source /opt/signoff/sdc.tcl"} {
      lappend out "# clock arrivals at $corner on the routed layout, in ps"
      dict for {clock values} $arrivals {
        lassign $values name mean early late
        lappend out "# $clock: mean [format %.1f $mean], reference pin $name"
      }
      lappend out "set_propagated_clock \[all_clocks\]"
      dict for {clock values} $arrivals {
        lassign $values name mean early late
        lappend out "set ${clock}_early $early" "set ${clock}_late $late"
      }
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      dict set sides $variable $clock
    } elseif {[regexp {^if \{\[info exists ::env\(SIGNOFF_MODE\)\]\} \{$} $line]} {
      set keep 1
    } elseif {[regexp {^if \{!\[info exists ::env\(SIGNOFF_MODE\)\]\} \{$} $line]} {
      while {[llength $out] && [regexp {^#} [lindex $out end]]} {
        set out [lrange $out 0 end-1]
      }
      set skip 1
    } elseif {[regexp {\{\*\}\$(\w+)} $line -> variable]} {
      if {![dict exists $sides $variable]} {
        error "$source: $variable is no clock arrival: $line"
      }
      lappend out {*}[port_delay [dict get $sides $variable] $line]
    } else {
      lappend out $line
    }
  }

  foreach line $out {
    if {![regexp {^\s*#} $line] && [regexp {^\s*source\s|::env|at_mean_arrival|mean_clock_arrival|clock_tree_built|\{\*\}} $line]} {
      error "$target would still need the sign-off helper or the environment: $line"
    }
  }
  set text [join $out \n]
  set file [open $target w]
  puts $file [regsub -all {\n{3,}} $text "\n\n"]
  close $file
}

foreach mode {func shift} {
  write_handoff $::env(FLOW_[string toupper $mode]_SDC) $views/girvan_zc_${mode}_$corner.sdc $corner $arrivals
}
