source [file join [file dirname [info script]] routing_layers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# registers behind the outputs
# the driver of each output is followed back through buffers, inverters and the gates after a register
# (the reset gate of a valid output) to the registers that launch it
proc output_registers {bterm} {
  set registers {}
  set nets [list [list [$bterm getNet] 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        # the reset synchronizer's plain flops feed the reset gates of every side
        if {[string match SDFH* [$master getName]]} {
          lappend registers $inst
        }
      } elseif {$depth < 2 && ![$master isBlock]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "SIGNAL"} {
            lappend nets [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return $registers
}

# north output registers
# the grade's north budget leaves 341 ps inside the block, less than the wire from the pair columns to a
# pin at the far end of the edge. each register that launches a memory-side output is therefore held to
# a strip along the north edge, in the stretch of the edge that holds its pin.
set depth [expr {int($::env(PORT_REGISTER_DEPTH) * $dbu)}]
set stretch [expr {int($::env(PORT_REGISTER_STRETCH) * $dbu)}]
set y0 [expr {[$core yMax] - $depth}]
set groups [dict create]
set held 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] != "OUTPUT" || ![string match $::env(PORT_REGISTER_PORTS) [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set index [expr {([$box xCenter] - [$core xMin]) / $stretch}]
  foreach inst [output_registers $bterm] {
    if {[$inst getGroup] != "NULL"} {
      continue
    }
    if {![dict exists $groups $index]} {
      set x0 [expr {[$core xMin] + $index * $stretch}]
      set x1 [expr {min([$core xMax], $x0 + $stretch)}]
      set region [odb::dbRegion_create $block port_north_$index]
      odb::dbBox_create $region $x0 $y0 $x1 [$core yMax]
      dict set groups $index [odb::dbGroup_create $region port_north_$index]
    }
    [dict get $groups $index] addInst $inst
    incr held
  }
}
puts "ports: $held north output registers held in [dict size $groups] stretches of the north edge"
