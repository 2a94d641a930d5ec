# spare gate types, from the flow's settings
set file [open $::env(CONE_SETTINGS)]
set settings [string map [list "\\\n" " "] [read $file]]
close $file
regexp -line {^export SPARE_CELLS = (.*)$} $settings -> spares
set gates {}
foreach item $spares {
  set master [lindex [split $item :] 0]
  if {![string match SDFH* $master]} {
    lappend gates $master
  }
}

# the cone is mapped onto those types alone
read_liberty {*}$::env(CONE_LIBS)
set_dont_use *
unset_dont_use $gates
read_rtl -top zc_arbiter_change $::env(CONE_RTL)
read_sdc $::env(CONE_SDC)
synthesize

report_cell_usage > $::env(CONE_DIR)/cone.cells.txt
report_checks > $::env(CONE_DIR)/cone.paths.txt
write_netlist $::env(CONE_DIR)/cone.v
