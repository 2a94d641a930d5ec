set def_file $::env(CHECK_DEF)
set settings_file $::env(CHECK_SETTINGS)
set at_start [expr {[info exists ::env(CHECK_START)] && $::env(CHECK_START)}]
set faults {}
set notes {}

proc fault {text} {
  upvar faults faults
  lappend faults $text
}

# settings
set settings [dict create]
set file [open $settings_file]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 FLOORPLAN_UTILIZATION 48 DIE_AREA {0 0 311.58 157.41}} {
  if {![dict exists $settings $name]} {
    fault "setting $name is missing"
  } elseif {[dict get $settings $name] != $expected} {
    fault "setting $name is [dict get $settings $name], not $expected"
  }
}

# design
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline
# the die is frozen at 311.58 x 157.41 um
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width - 311.58) > 0.001 || abs($height - 157.41) > 0.001} {
  fault [format "die is %.3f x %.3f um, not the frozen 311.58 x 157.41 um" $width $height]
}
set aspect [expr {$width / $height}]
if {$aspect < 1.8 || $aspect > 2.2} {
  fault [format "die is %.1f x %.1f um, an aspect of %.2f, not about 2:1 east-west" $width $height $aspect]
}

# utilization at the start of placement
if {$at_start} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  lappend notes [format "utilization %.2f%%" $utilization]
  if {abs($utilization - 48.0) > 1.0} {
    fault [format "utilization at the start of placement is %.2f%%, not 48%% +-1" $utilization]
  }
}

# macros and keep-outs
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set data_macros 0
set tag_macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set kept_out 0
  foreach blocked $blockages {
    if {[$blocked xMin] < [$box xMin] && [$blocked yMin] < [$box yMin] && [$blocked xMax] > [$box xMax] && [$blocked yMax] > [$box yMax]} {
      set kept_out 1
    }
  }
  if {!$kept_out} {
    fault "macro $name has no keep-out around it"
  }
  # pins lie on the west edge of an unmirrored macro
  set pins_east [expr {[lsearch {MY R180 MYR90} [$inst getOrient]] >= 0}]
  if {$master == "fakeram_256x128"} {
    incr data_macros
    set partner_east 0
    foreach other [$block getInsts] {
      set other_name [$other getName]
      if {$other_name != $name && [[$other getMaster] getName] == $master \
          && [regexp {g_pair\\?\[(\d+)} $other_name -> other_pair] && [regexp {g_pair\\?\[(\d+)} $name -> pair] \
          && $pair == $other_pair} {
        set partner_east [expr {[[$other getBBox] xMin] > [$box xMin]}]
      }
    }
    if {$pins_east != $partner_east} {
      fault "data macro $name ([$inst getOrient]) does not face its pair channel"
    }
  } elseif {$master == "fakeram_32x46"} {
    incr tag_macros
    if {!$pins_east} {
      fault "tag macro $name ([$inst getOrient]) does not face east"
    }
  }
}
if {$data_macros != 8 || $tag_macros != 4} {
  fault "found $data_macros data and $tag_macros tag macros, not 8 and 4"
}

# pins by edge
set edges {
  req_* west {M4 M6}
  rsp_* east {M4 M6}
  mem_* north {M5 M7}
  ring_* south {M5 M7}
  clk south {M5 M7}
  rst_n south {M5 M7}
  test_mode south {M5 M7}
  scan_* south {M5 M7}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set expected ""
  foreach {pattern edge layers} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      set allowed $layers
      break
    }
  }
  if {$expected == ""} {
    fault "port $name has no edge"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      if {[lsearch $sides $expected] < 0} {
        fault "port $name lies on [expr {$sides == {} ? {no edge} : $sides}], not $expected"
      }
      if {[lsearch $allowed $layer] < 0} {
        fault "port $name is on $layer, not on [join $allowed { or }]"
      }
      if {$name == "clk" && abs([um [$box xCenter]] - $width / 2.0) > 5.0} {
        fault [format "clk enters at x %.1f um, away from the middle of the south edge" [um [$box xCenter]]]
      }
    }
  }
}

# supply layers
# the routing settings above keep signals on M2 to M7; routed wires are held to that by the sign-off
# routing check, so here only the grid's top straps are looked for
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    fault "the supply grid has no straps on $layer"
  }
}

# scan flops
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain_flops
  } elseif {[string match SDFH* $master]} {
    incr scan_flops
  }
}
if {$plain_flops > 0} {
  fault "$plain_flops plain flops have not been replaced by scan flops"
}
if {$scan_flops == 0} {
  fault "the design holds no scan flops"
}
lappend notes "$scan_flops scan flops"

# scan chains
# each scan input is followed to the next scan flop, searching through buffers and inverters, since a
# link may carry repair buffers and a flop output may also feed logic through buffers. until stitching
# no scan input reaches a scan flop. after it, all 32 must end on their scan outputs and take in every
# scan flop.
proc next_links {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $net]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin == "SI"} {
        lappend found [list flop [[$inst findITerm QN] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin == "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set chained 0
set ends {}
for {set chain 0} {$chain < 32} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set reached 0
  set visited [dict create]
  while {$net != "NULL" && ![dict exists $visited [$net getName]]} {
    dict set visited [$net getName] 1
    set links [next_links $net]
    if {[llength $links] != 1} {
      break
    }
    lassign [lindex $links 0] kind next
    if {$kind == "port"} {
      set reached [expr {[lsearch -exact [lmap bterm [$next getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0}]
      break
    }
    incr length
    set net $next
  }
  lappend ends [list $chain $length $reached]
  incr chained $length
}
if {$chained == 0} {
  lappend notes "chains not stitched yet"
} else {
  foreach end $ends {
    lassign $end chain length reached
    if {!$reached} {
      fault "chain $chain does not reach scan_out\[$chain\]"
    }
  }
  if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are on a chain"
  }
  lappend notes "$chained scan flops on 32 chains"
}

foreach fault $faults {
  puts "floorplan check: FAIL $fault"
}
puts "floorplan check: [file tail $def_file]: [join $notes {, }]"
if {[llength $faults] > 0} {
  puts "floorplan check: FAIL ([llength $faults] faults)"
  exit 1
}
puts "floorplan check: PASS"
