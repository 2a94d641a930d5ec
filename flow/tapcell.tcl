tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14

# short rows
# rows under 14 um beside a macro get no taps, so none may be left
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set width [expr {[[$row getBBox] dx] / double($dbu)}]
  if {$width < 14.0} {
    utl::error FLW 911 "row [$row getName] is [format %.2f $width] um long, too short for a tap"
  }
}
