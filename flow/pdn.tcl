add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# macro row extent
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_y0 $core_y1
set row_y1 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram_256x128"} {
    set row_y0 [expr {min($row_y0, [[$inst getBBox] yMin] / double($dbu))}]
    set row_y1 [expr {max($row_y1, [[$inst getBBox] yMax] / double($dbu))}]
  }
}

# core grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# M6 in the bands
# M6 carries the data buses across the macro row, so its straps stay in the bands north and south of it
set m6_pitch 5.4
set m6_margin 3.0
set south_straps [expr {int(($row_y0 - $core_y0 - 2 * $m6_margin) / $m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $m6_margin -number_of_straps $south_straps
set north_offset [expr {$row_y1 - $core_y0 + $m6_margin}]
set north_straps [expr {int(($core_y1 - $row_y1 - 2 * $m6_margin) / $m6_pitch) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
  -offset $north_offset -number_of_straps $north_straps

# core vias
# cut pitches on V6 and V8 keep the vias of wide straps at the spacing that the rule deck asks
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M5 to M8 stacks
# in the macro row the core M5 straps have no M6 strap to climb on. seven rows of cuts keep the M6
# and M7 landings of a stack 0.52 um tall, under the 0.64 um that M6 may be wide.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# data macros
# M5 and M7 both run north-south and no M6 strap crosses the macro row, so the macro straps on M5
# climb to the M8 straps through via stacks
define_pdn_grid -name data_macros -macro -cells fakeram_256x128 -halo 1.0
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 7

# tag macros
# a tag macro is narrower than the M7 pitch, so its grid climbs to M7 by itself and meets the M8 straps
define_pdn_grid -name tag_macros -macro -cells fakeram_32x46 -halo 1.0
add_pdn_stripe -grid tag_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.5
add_pdn_stripe -grid tag_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.8
add_pdn_stripe -grid tag_macros -layer M7 -width 0.544 -spacing 0.48 -pitch 4.0 -offset 0.5
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}
add_pdn_connect -grid tag_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tag_macros -layers {M7 M8}

puts [format "grid: M6 straps %d south and %d north of the macro row (y %.2f to %.2f um)" \
  $south_straps $north_straps $row_y0 $row_y1]
