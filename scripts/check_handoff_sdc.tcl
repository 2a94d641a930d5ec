set views $::env(CHECK_VIEWS)
set sdc $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# the views alone
# a handed-off file may source nothing, because its reader has only the views
rename source handoff_source
proc source {args} {
  error "sources [lindex $args end], which is no view"
}

set failures {}
sta::redirect_string_begin
if {[catch {
  read_verilog $views/girvan_zc.v
  link_design girvan_zc
  read_sdc $sdc
} message]} {
  lappend failures "error: $message"
}
foreach line [split [sta::redirect_string_end] \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures $line
  }
}

if {$mode == "func"} {
  set scan_enable [sta::get_port_pin_error pin [get_ports scan_en]]
  if {[sta::pin_case_logic_value $scan_enable] != "0"} {
    lappend failures "scan_en is not held at 0 in func"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "handoff sdc: $failure"
  }
  puts "handoff sdc: FAIL [file tail $sdc]"
  exit 1
}
puts "handoff sdc: pass [file tail $sdc]"
