set db [ord::get_db]
set block [ord::get_db_block]
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# netlist area with scan flops
# each plain flop is counted at the size of the scan flop that replaces it after the floorplan
set cell_area 0.0
set macro_area 0.0
set macro_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    dict incr macro_count [$master getName]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# rows split by macros
# the macro row cuts the rows it spans into the west and east zones and one piece per pair channel,
# and the tag column cuts the west zone once more. every extra piece takes two end caps.
set halo_y $::env(MACRO_ROWS_HALO_Y)
set data_height [expr {[[$db findMaster fakeram_256x128] getHeight] / double($dbu)}]
set tag_pitch [expr {ceil([[$db findMaster fakeram_32x46] getHeight] / double($dbu) / 2.16) * 2.16}]
set pairs [expr {[dict get $macro_count fakeram_256x128] / 2}]
set tags [dict get $macro_count fakeram_32x46]
set extra_pieces [expr {($pairs + 1) * ($data_height + 2 * $halo_y) / $row_height \
  + ($tags * $tag_pitch + 2 * $halo_y) / $row_height}]

# planned utilization in the frozen outline
# besides the end caps, the taps come to about one for every 100 um of row
set core [split $::env(CORE_AREA)]
set core_width [expr {[lindex $core 2] - [lindex $core 0]}]
set core_height [expr {[lindex $core 3] - [lindex $core 1]}]
set rows [expr {int(round($core_height / $row_height))}]
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set taps [expr {$core_height / $row_height * (2 + $core_width / 100.0) + 2 * $extra_pieces}]
set planned [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]

puts [format "die size: cells %.1f um2 (scan counted), macros %.1f um2, taps about %.0f" \
  $cell_area $macro_area $taps]
puts [format "die size: frozen core %.3f x %.3f um (%d rows), die %s, planned utilization %.1f%% (aim %s%%)" \
  $core_width $core_height $rows $::env(DIE_AREA) $planned $::env(FLOORPLAN_UTILIZATION)]
