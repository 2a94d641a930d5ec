set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# data and tag macros by name
# the pair index comes from g_pair[p] in the path, and of each pair the name first in order goes west
set pairs [dict create]
set tags {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master == "fakeram_256x128" && [regexp {g_pair\\?\[(\d+)\\?\]} $name -> pair] && [string match *pair* $name]} {
    dict lappend pairs $pair $name
  } elseif {$master == "fakeram_32x46" && [string match *tag* $name]} {
    lappend tags $name
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 901 "macro $name ($master) belongs to no pair and no tag column"
  }
}
if {[lsort [dict keys $pairs]] != {0 1 2 3} || [llength $tags] != 4} {
  utl::error FLW 902 "expected pairs 0 to 3 and four tag macros, found pairs [dict keys $pairs] and [llength $tags] tags"
}
dict for {pair macros} $pairs {
  if {[llength $macros] != 2} {
    utl::error FLW 903 "pair $pair has [llength $macros] data macros"
  }
}

# pair columns
# a macro's pins lie on its west edge on M4. the western macro of each pair is mirrored so that both
# face the pair channel. every y is a multiple of 2.16 um, which puts the pins on M4 tracks and the
# macro on a row boundary.
set data_master [[$block findInst [lindex [dict get $pairs 0] 0]] getMaster]
set macro_width [expr {[$data_master getWidth] / double($dbu)}]
set macro_height [expr {[$data_master getHeight] / double($dbu)}]
set pair_channel 20.0
set column_gap 4.0
set south_band 20.0
set column_width [expr {2 * $macro_width + $pair_channel}]
set field_width [expr {4 * $column_width + 3 * $column_gap}]
# the west zone takes 65% of the width that the field leaves, which is the planned 55 um at a 311 um core
set west_share 0.65
set grid_y 2.16
set site_width 0.054

proc snap_to {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set field_x0 [expr {$core_x0 + [snap_to [expr {$west_share * ($core_width - $field_width)}] $site_width]}]
set row_y [expr {[snap_to [expr {$core_y0 + $south_band}] $grid_y]}]
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lsort [dict get $pairs $pair]] west east
  set x [expr {$field_x0 + [snap_to [expr {$pair * ($column_width + $column_gap)}] $site_width]}]
  place_macro -macro_name $west -location [list $x $row_y] -orientation MY -exact
  set x [expr {$x + [snap_to [expr {$macro_width + $pair_channel}] $site_width]}]
  place_macro -macro_name $east -location [list $x $row_y] -orientation R0 -exact
}

# tag column
# the column stands in the west zone with its pins facing east. its macros are stacked 12.96 um apart,
# so the rows between them fall inside the halos and need no taps.
set tags [lsort $tags]
set tag_master [[$block findInst [lindex $tags 0]] getMaster]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set tag_pitch [expr {ceil($tag_height / $grid_y) * $grid_y}]
set tag_x [expr {$core_x0 + [snap_to [expr {($field_x0 - $core_x0) / 2.0 - 1.0}] $site_width]}]
set tag_y [snap_to [expr {$row_y + $macro_height / 2.0 - 2 * $tag_pitch}] $grid_y]
foreach name $tags {
  place_macro -macro_name $name -location [list $tag_x $tag_y] -orientation MY -exact
  set tag_y [expr {$tag_y + $tag_pitch}]
}

# keep-outs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name [concat {*}[dict values $pairs] $tags] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}

puts [format "macros: pair columns from x %.2f to %.2f um, macro row from y %.2f to %.2f um, tags at x %.2f um" \
  $field_x0 [expr {$field_x0 + $field_width}] $row_y [expr {$row_y + $macro_height}] $tag_x]
