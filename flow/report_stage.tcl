set stage $::env(FLOW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
write_def $::env(RESULTS_DIR)/$stage.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $::env(REPORTS_DIR)/$stage.figures.txt w]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  switch -regexp [$master getName] {
    {^SDFH} { incr scan_flops }
    {^DFF} { incr plain_flops }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
puts $report [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $report [format "core_um %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report "cells $cells"
puts $report "scan_flops $scan_flops"
puts $report "plain_flops $plain_flops"

# density map
# each bin holds the area of the cells whose centre lies in it, over the bin's area outside macros.
# the north band is the part above the macro row and over the pair columns.
if {[string match 3_* $stage]} {
  set bin 10.0
  set columns [expr {int(ceil([um [$core dx]] / $bin))}]
  set rows [expr {int(ceil([um [$core dy]] / $bin))}]
  set x0 [um [$core xMin]]
  set y0 [um [$core yMin]]
  array set used {}
  array set blocked {}
  set field_x0 1e9
  set field_x1 0
  set field_y1 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      if {[[$inst getMaster] getName] == "fakeram_256x128"} {
        set field_x0 [expr {min($field_x0, [um [$box xMin]])}]
        set field_x1 [expr {max($field_x1, [um [$box xMax]])}]
        set field_y1 [expr {max($field_y1, [um [$box yMax]])}]
      }
      for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
          set dx [expr {min($x0 + ($i + 1) * $bin, [um [$box xMax]]) - max($x0 + $i * $bin, [um [$box xMin]])}]
          set dy [expr {min($y0 + ($j + 1) * $bin, [um [$box yMax]]) - max($y0 + $j * $bin, [um [$box yMin]])}]
          if {$dx > 0 && $dy > 0} {
            set blocked($i,$j) [expr {[info exists blocked($i,$j)] ? $blocked($i,$j) + $dx * $dy : $dx * $dy}]
          }
        }
      }
      continue
    }
    set i [expr {int(([um [$box xCenter]] - $x0) / $bin)}]
    set j [expr {int(([um [$box yCenter]] - $y0) / $bin)}]
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    set used($i,$j) [expr {[info exists used($i,$j)] ? $used($i,$j) + $area : $area}]
  }

  set peak 0.0
  set band_used 0.0
  set band_free 0.0
  puts $report "density_map_pct (bins of $bin um, north at the top)"
  for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
    set line ""
    for {set i 0} {$i < $columns} {incr i} {
      set width [expr {min($bin, [um [$core xMax]] - $x0 - $i * $bin)}]
      set height [expr {min($bin, [um [$core yMax]] - $y0 - $j * $bin)}]
      set free [expr {$width * $height - ([info exists blocked($i,$j)] ? $blocked($i,$j) : 0.0)}]
      set area [expr {[info exists used($i,$j)] ? $used($i,$j) : 0.0}]
      if {$free < 0.25 * $bin * $bin} {
        append line "  --"
        continue
      }
      set density [expr {100.0 * $area / $free}]
      set peak [expr {max($peak, $density)}]
      append line [format " %3.0f" $density]
      set x [expr {$x0 + ($i + 0.5) * $bin}]
      set y [expr {$y0 + ($j + 0.5) * $bin}]
      if {$x > $field_x0 && $x < $field_x1 && $y > $field_y1} {
        set band_used [expr {$band_used + $area}]
        set band_free [expr {$band_free + $free}]
      }
    }
    puts $report $line
  }
  puts $report [format "density_peak_pct %.1f" $peak]
  puts $report [format "north_band_density_pct %.1f" [expr {100.0 * $band_used / max($band_free, 1.0)}]]
}

close $report

# congestion estimate
if {$stage == "3_place"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$stage.congestion.rpt
}

puts [exec cat $::env(REPORTS_DIR)/$stage.figures.txt]
