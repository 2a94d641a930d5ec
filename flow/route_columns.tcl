read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# column boundaries
# the field's west and east edges and the middle of each gap between pair columns
set edges {}
set row_y0 1e12
set row_y1 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend edges [list [$box xMin] [$box xMax]]
    set row_y0 [expr {min($row_y0, [$box yMin])}]
    set row_y1 [expr {max($row_y1, [$box yMax])}]
  }
}
set edges [lsort -integer -index 0 $edges]
set boundaries [list [lindex $edges 0 0]]
for {set i 1} {$i < [llength $edges] - 1} {incr i 2} {
  lappend boundaries [expr {([lindex $edges $i 1] + [lindex $edges [expr {$i + 1}] 0]) / 2}]
}
lappend boundaries [lindex $edges end 1]

# guide boxes across each boundary
# a net that crosses a boundary has a guide box on the layer it crosses on, so boxes across the line
# count the tracks that the global route asks there, over the macro row and in the bands beside it
array set demand {}
set guides [open $::env(RESULTS_DIR)/route.guide]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer
  set band [expr {($y0 + $y1) / 2 < $row_y0 ? "south" : (($y0 + $y1) / 2 > $row_y1 ? "north" : "row")}]
  foreach boundary $boundaries {
    if {$x0 < $boundary && $x1 > $boundary} {
      set key $boundary,$band,$layer
      set demand($key) [expr {[info exists demand($key)] ? $demand($key) + 1 : 1}]
    }
  }
}
close $guides

set tech [[ord::get_db] getTech]
set m6_pitch [[$tech findLayer M6] getPitch]
set row_tracks [expr {($row_y1 - $row_y0) / $m6_pitch}]
set report [open $::env(FLOW_COLUMNS) w]
puts $report [format "macro row y %.2f to %.2f um, %d M6 tracks across it" \
  [expr {$row_y0 / double($dbu)}] [expr {$row_y1 / double($dbu)}] $row_tracks]
puts $report [format "%10s %8s %8s %8s %8s %8s %8s" boundary row_M6 row_use south_M2 south_M4 south_M6 north_all]
foreach boundary $boundaries {
  set counts {}
  foreach key {row,M6 south,M2 south,M4 south,M6} {
    lappend counts [expr {[info exists demand($boundary,$key)] ? $demand($boundary,$key) : 0}]
  }
  set north 0
  foreach key [array names demand $boundary,north,*] {
    incr north $demand($key)
  }
  puts $report [format "%10.2f %8d %7.0f%% %8d %8d %8d %8d" [expr {$boundary / double($dbu)}] [lindex $counts 0] \
    [expr {100.0 * [lindex $counts 0] / $row_tracks}] {*}[lrange $counts 1 end] $north]
}
close $report
puts [exec cat $::env(FLOW_COLUMNS)]
