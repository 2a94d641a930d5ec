set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set step [string index $stage 0]
set margin $::env(FLOW_HOLD_MARGIN)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/$stage.odb

# parasitics of the stage, as in the timing report
source $::env(SET_RC_TCL)
if {$step < 5} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$stage == "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  set spef $::env(FLOW_REPORT).spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}
read_sdc $::env(FLOW_SDC)
if {$step < 5} {
  estimate_parasitics -placement
} elseif {$stage == "5_1_grt"} {
  estimate_parasitics -global_routing
}

# stage that inserted each buffer
# instance names are not reused, so a buffer belongs to the first stage whose cell list holds it
set inserted [dict create]
foreach {list_stage file} $::env(FLOW_STAGE_CELLS) {
  set cells [open $file]
  while {[gets $cells line] >= 0} {
    set name [lindex $line 0]
    if {[regexp {^hold\d+$} $name] && ![dict exists $inserted $name]} {
      dict set inserted $name $list_stage
    }
  }
  close $cells
}

# endpoints behind a buffer
# the search runs forward through combinational cells to register, clock gate and macro pins and to ports
set macro_pins [dict create]
proc endpoints {inst} {
  set found {}
  set seen [dict create]
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        set endpoint "[$load getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
          dict set ::macro_pins $endpoint 1
        }
        lappend found $endpoint
        continue
      }
      foreach output [$load getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next != "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# kind of an endpoint, by its pin and the start of its worst hold path
proc endpoint_kind {endpoint} {
  if {[string first / $endpoint] < 0} {
    return output_port
  }
  if {[dict exists $::macro_pins $endpoint]} {
    return macro_input
  }
  set pin [get_pins $endpoint]
  set start register
  set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  if {$path != "" && [string first / [get_full_name [get_property $path startpoint]]] < 0} {
    set start port
  }
  switch -glob [file tail $endpoint] {
    SI { return [expr {$start == "port" ? "scan_input_port" : "scan_link"}] }
    ENA { return clock_gate_enable }
    default { return [expr {$start == "port" ? "port_register" : "register"}] }
  }
}

set detail [open $::env(FLOW_REPORT).buffers w]
set kinds [dict create]
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name]} {
    continue
  }
  set reached [endpoints $inst]
  set first [lindex $reached 0]
  if {![dict exists $kinds $first]} {
    dict set kinds $first [endpoint_kind $first]
  }
  set kind [dict get $kinds $first]
  set stage_in [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : "unknown"}]
  set slack [get_property [get_pins $name/Y] slack_min]
  set delay 1e9
  foreach edge {rise fall} {
    set delay [expr {min($delay, [get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge])}]
  }
  dict lappend groups $first [list $name $stage_in $kind $slack $delay]
  puts $detail [format "%s %s %s %.1f %.1f %d %s" $name $stage_in $kind $slack $delay [llength $reached] $first]
}
close $detail

# buffers that the paths do without
# the buffers in front of one endpoint are taken out, smallest delay first, while the path keeps the margin
set stages [concat [dict keys [dict create {*}$::env(FLOW_STAGE_CELLS)]] unknown]
foreach key {count surplus} {
  array set $key {}
}
dict for {first buffers} $groups {
  set budget [expr {[tcl::mathfunc::min {*}[lmap buffer $buffers {lindex $buffer 3}]] - $margin}]
  foreach buffer [lsort -real -index 4 $buffers] {
    lassign $buffer name stage_in kind slack delay
    set key "$kind,$stage_in"
    foreach array {count surplus} {
      if {![info exists ${array}($key)]} {
        set ${array}($key) 0
      }
    }
    incr count($key)
    if {$delay <= $budget} {
      set budget [expr {$budget - $delay}]
      incr surplus($key)
    }
  }
}

set report [open $::env(FLOW_REPORT) w]
puts $report "stage $stage, corner $corner, worst hold slack [format %.1f [sta::worst_slack -min]] ps, margin $margin ps"
puts $report "buffers by endpoint kind and inserting stage, and those the paths keep the margin without"
set header [format "%-18s" kind]
foreach stage_in $stages {
  append header [format " %18s" $stage_in]
}
puts $report $header
set total_count 0
set total_surplus 0
foreach kind {port_register register scan_link scan_input_port macro_input clock_gate_enable output_port} {
  set line [format "%-18s" $kind]
  foreach stage_in $stages {
    set key "$kind,$stage_in"
    set cells [expr {[info exists count($key)] ? $count($key) : 0}]
    set spare [expr {[info exists surplus($key)] ? $surplus($key) : 0}]
    incr total_count $cells
    incr total_surplus $spare
    append line [format " %18s" "$cells ($spare)"]
  }
  puts $report $line
}
puts $report "total $total_count buffers, $total_surplus of them surplus"
close $report

puts [exec cat $::env(FLOW_REPORT)]
