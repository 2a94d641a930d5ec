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
