set stage $::env(FLOW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}

# macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[lsearch {FIRM LOCKED FIXED PLACED} [$inst getPlacementStatus]] < 0} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins are on no net"
}
# cells off the rows reach no rail before detailed placement, so only the grid and the macros are checked then
set grid_options [expr {$stage == "3_place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $::env(REPORTS_DIR)/$stage.grid_$net.txt} message]} {
    lappend faults "grid of $net: $message"
  }
}

# legal cells
if {$stage == "3_place"} {
  if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
  }
}

foreach fault $faults {
  puts "layout fault: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 941 "[llength $faults] layout faults in $stage"
}
puts "layout: [llength $macros] macros legal, every supply pin connected, grid joined"
