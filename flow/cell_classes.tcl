set stage $::env(FLOW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# the database escapes brackets in names and the netlist marks escaped names with a backslash, so
# names are compared without backslashes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# synthesized netlist
set synthesized [dict create]
set netlist [open $::env(FLOW_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master name]} {
    dict set synthesized [plain $name] $master
  }
}
close $netlist

proc synthesized_kind {master} {
  switch -regexp $master {
    {^(DFF|SDF)} { return flops }
    {^ICG} { return clock_gates }
    {^TIE} { return ties }
    {^BUF} { return buffers }
    default { return other }
  }
}

# repair buffers of placement
# design-rule repair in placement and setup repair from the clock tree on both name their buffers
# rebufferN, so a later stage tells them apart by the instance names of the placed database
set placed_repair {}
if {[info exists ::env(FLOW_PLACED_CELLS)] && $::env(FLOW_PLACED_CELLS) != ""} {
  set placed [open $::env(FLOW_PLACED_CELLS)]
  while {[gets $placed line] >= 0} {
    set name [lindex $line 0]
    if {[string match rebuffer* $name]} {
      dict set placed_repair $name 1
    }
  }
  close $placed
} elseif {[string index $stage 0] > 3} {
  utl::error FLW 961 "stage $stage needs the cell list of the placed database"
}

# inserted cells by name
# the first pattern that matches gives the class
set patterns {
  {^spare_} spares
  {^(input|output)\d+$} port_buffers
  {^port_input_buffer\d*$} port_buffers
  {^scan_(input|output)_buffer_\d+$} port_buffers
  {^scan_enable_(leaf|branch)_\d+$} scan_enable
  {^hold\d+$} hold_buffers
  {^load_slew\d+$} design_repair
  {^remap\d+$} setup_rebuilt
  {^clkbuf_} clock_tree
  {^macro_clock_\w+_buffer_\d+$} clock_tree
  {^(TAP_|PHY_EDGE_ROW_)} taps
}

set rows {
  synth_flops synth_clock_gates synth_ties synth_other
  removed_flops removed_clock_gates removed_ties removed_buffers removed_other
  scan_swap resizing
  port_buffers scan_enable design_repair setup_repair setup_rebuilt hold_buffers clock_tree taps ties spares
  unclassed
}
foreach row $rows {
  set count($row) 0
  set area($row) 0.0
}
proc add {row cells cell_area} {
  incr ::count($row) $cells
  set ::area($row) [expr {$::area($row) + $cell_area}]
}

# the synthesized netlist by kind
# buffers count with the other logic here, and those that the floorplan takes out count as removed
set synthesized_cells 0
set synthesized_area 0.0
dict for {name master_name} $synthesized {
  set master [$db findMaster $master_name]
  if {[$master isBlock]} {
    continue
  }
  set kind [synthesized_kind $master_name]
  if {$kind == "buffers"} {
    set kind other
  }
  add synth_$kind 1 [master_area $master]
  incr synthesized_cells
  set synthesized_area [expr {$synthesized_area + [master_area $master]}]
}

# stage cells
set changed(scan_swap) 0
set changed(resizing) 0
set found [dict create]
set stage_cells 0
set stage_area 0.0
set macros 0
set fillers 0
set filler_area 0.0
array set prefixes {}
set cell_list [open $::env(FLOW_CELLS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [plain [$inst getName]]
  puts $cell_list "$name $master_name"
  if {[$master isBlock]} {
    incr macros
    dict set found $name 1
    continue
  }
  set cell_area [master_area $master]
  if {[$master getType] == "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $master_name]} {
    incr fillers
    set filler_area [expr {$filler_area + $cell_area}]
    continue
  }
  incr stage_cells
  set stage_area [expr {$stage_area + $cell_area}]

  # synthesized cells
  # the scan swap and any later change of master count apart
  if {[dict exists $synthesized $name]} {
    dict set found $name 1
    set synthesized_master [dict get $synthesized $name]
    set synthesized_cell_area [master_area [$db findMaster $synthesized_master]]
    set base_area $synthesized_cell_area
    set base_master $synthesized_master
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $synthesized_master -> drive vt] && [string match SDFH* $master_name]} {
      set base_master SDFHx${drive}_ASAP7_75t_$vt
      set base_area [master_area [$db findMaster $base_master]]
      add scan_swap 0 [expr {$base_area - $synthesized_cell_area}]
      incr changed(scan_swap)
    }
    if {$master_name != $base_master} {
      add resizing 0 [expr {$cell_area - $base_area}]
      incr changed(resizing)
    }
    continue
  }

  # inserted cells
  set class unclassed
  if {[string match spare_* $name]} {
    set class spares
  } elseif {[string match TIE* $master_name]} {
    set class ties
  } elseif {[regexp {^rebuffer\d+$} $name]} {
    if {[string index $stage 0] <= 3 || [dict exists $placed_repair $name]} {
      set class design_repair
    } else {
      set class setup_repair
    }
  } else {
    foreach {pattern row} $patterns {
      if {[regexp $pattern $name]} {
        set class $row
        break
      }
    }
  }
  add $class 1 $cell_area
  regsub -all {\d+} $name N prefix
  set key "$class $prefix"
  if {![info exists prefixes($key)]} {
    set prefixes($key) [list 0 0.0]
  }
  lassign $prefixes($key) cells prefix_area
  set prefixes($key) [list [incr cells] [expr {$prefix_area + $cell_area}]]
}
close $cell_list

# synthesized cells gone from the stage
dict for {name master_name} $synthesized {
  if {![dict exists $found $name]} {
    set master [$db findMaster $master_name]
    add removed_[synthesized_kind $master_name] -1 [expr {-[master_area $master]}]
  }
}

# the rows must add up to the stage
set total_cells 0
set total_area 0.0
foreach row $rows {
  incr total_cells $count($row)
  set total_area [expr {$total_area + $area($row)}]
}
if {$total_cells != $stage_cells || abs($total_area - $stage_area) > 0.01} {
  utl::error FLW 962 "classes hold $total_cells cells and [format %.3f $total_area] um2, the stage $stage_cells and [format %.3f $stage_area]"
}

set labels {
  synth_flops {synthesized flops}
  synth_clock_gates {synthesized clock gates}
  synth_ties {synthesized ties}
  synth_other {synthesized other logic}
  removed_flops {removed synthesized flops}
  removed_clock_gates {removed synthesized clock gates}
  removed_ties {removed synthesized ties}
  removed_buffers {removed synthesized buffers}
  removed_other {removed synthesized other logic}
  scan_swap {scan swap (area change)}
  resizing {resizing (area change)}
  port_buffers {port buffers}
  scan_enable {scan enable tree}
  design_repair {design-rule repair buffers}
  setup_repair {setup repair buffers}
  setup_rebuilt {logic rebuilt by setup repair}
  hold_buffers {hold buffers}
  clock_tree {clock tree buffers}
  taps {taps and end caps}
  ties {inserted ties}
  spares {spare cells and their ties}
  unclassed {unclassed}
}
set report [open $::env(FLOW_REPORT) w]
puts $report "stage $stage"
puts $report [format "%-36s %8s %10s %8s" class cells area_um2 changed]
puts $report [format "%-36s %8d %10.1f" {synthesized netlist} $synthesized_cells $synthesized_area]
foreach row $rows {
  set line [format "%-36s %8d %10.1f" [dict get $labels $row] $count($row) $area($row)]
  if {[info exists changed($row)]} {
    append line [format " %8d" $changed($row)]
  }
  puts $report $line
}
puts $report [format "%-36s %8d %10.1f" {stage total} $stage_cells $stage_area]
puts $report [format "%-36s %8d %10.1f" {growth over synthesis} [expr {$stage_cells - $synthesized_cells}] \
  [expr {$stage_area - $synthesized_area}]]
puts $report [format "%-36s %8d %10.1f" {fillers (excluded)} $fillers $filler_area]
puts $report [format "%-36s %8d" {macros (excluded)} $macros]
puts $report ""
puts $report "inserted cells by name pattern"
foreach key [lsort [array names prefixes]] {
  lassign $key class prefix
  lassign $prefixes($key) cells prefix_area
  puts $report [format "%-20s %-40s %8d %10.1f" $class $prefix $cells $prefix_area]
}
close $report

puts [exec cat $::env(FLOW_REPORT)]
