set block [ord::get_db_block]

# port buffers
# repair may take out the buffer of a port whose path is tight, as it did on the ready inputs, and every
# port that switches must keep one, so the buffers that placement put at the ports are kept as they are
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] == "CLOCK" || [lsearch {clk ring_clk} [$bterm getName]] >= 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      set_dont_touch [$inst getName]
      incr kept
    }
  }
}
puts "ports: $kept port buffers and inverters kept from repair"

# ports whose buffer is gone
# timing-driven global placement can also take out a port buffer, before this hook runs. an input
# left without one gets a new buffer beside its pin.
set dbu [$block getDbUnitsPerMicron]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$bterm getIoType] != "INPUT" || [$net getSigType] == "CLOCK" ||
      [lsearch {clk ring_clk} [$bterm getName]] >= 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [$first getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [$net getName] -location $location \
    -buffer_name port_input_buffer -net_name port_input]
  set_dont_touch [$buffer getName]
  puts "ports: [$bterm getName] given [$buffer getName]"
  incr added
}
puts "ports: $added inputs without a buffer given one"
