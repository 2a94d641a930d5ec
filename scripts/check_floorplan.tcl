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
foreach line [split [string map [list "\\\n" " "] [read $file]] \n] {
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
# spare flops are counted apart, since they join no chain in the base
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain_flops
  } elseif {[string match SDFH* $master] && ![string match spare_* [$inst getName]]} {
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
# link may carry repair buffers and a flop output may also feed logic through buffers. setup repair may
# size an inverter on a link into a CKINV cell. until stitching no scan input reaches a scan flop. after
# it, all 32 must end on their scan outputs and take in every scan flop.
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
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin == "A"} {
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

# spare cells
# an arbiter cluster may lie up to 15 um from its pair's grant_write or merge_grant, because the detailed
# placer can move those two apart
proc centre_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a spare flop's clock is clk itself before the tree is built, and a leaf of the tree after it
proc clock_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] == "clk"} {
      return clk
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^clkbuf_} [[$iterm getInst] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set planned [dict create]
set planned_cells 1
foreach item [dict get $settings SPARE_CELLS] {
  lassign [split $item :] master count
  dict set planned $master $count
  incr planned_cells $count
}
set tie_master [dict get $settings SPARE_TIE_CELL]
dict set planned $tie_master 1

set clusters [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([a-z]+[0-9]+[ab]?)_} $name -> cluster]} {
    dict lappend clusters $cluster $inst
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$.*$} [string map {\\ {}} $name] {}] $inst
  }
}

if {$at_start} {
  if {[dict size $clusters] > 0} {
    fault "spare cells stand in the floorplan, before global placement"
  }
} else {
  set kinds {arb 8 request 2 grid 28}
  foreach {kind expected} $kinds {
    set found [llength [lsearch -all -regexp [dict keys $clusters] "^${kind}\[0-9\]"]]
    if {$found != $expected} {
      fault "$found $kind spare clusters, not $expected"
    }
  }
  if {[dict size $clusters] != 38} {
    fault "[dict size $clusters] spare clusters, not 38"
  }

  set grid_points {}
  for {set column 0} {$column < 10} {incr column} {
    for {set row 0} {$row < 4} {incr row} {
      lappend grid_points [list [expr {[$core xMin] + ($column + 0.5) * [$core dx] / 10}] \
        [expr {[$core yMin] + ($row + 0.5) * [$core dy] / 4}]]
    }
  }

  set spare_cells 0
  dict for {cluster insts} $clusters {
    incr spare_cells [llength $insts]

    # count by type
    set counts [dict create]
    foreach inst $insts {
      dict incr counts [[$inst getMaster] getName]
    }
    dict for {master count} $planned {
      set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      if {$have != $count} {
        fault "spare cluster $cluster holds $have $master, not $count"
      }
    }
    if {[llength $insts] != $planned_cells} {
      fault "spare cluster $cluster holds [llength $insts] cells, not $planned_cells"
    }

    # place
    set centre [centre_of $insts]
    foreach inst $insts {
      if {[distance [centre_of [list $inst]] $centre] > 8.0} {
        fault "spare [$inst getName] lies [format %.1f [distance [centre_of [list $inst]] $centre]] um from its cluster"
      }
    }
    if {[regexp {^arb([0-3])} $cluster -> pair]} {
      set nearest 1e9
      foreach register {grant_write merge_grant} {
        set place [centre_of [list [dict get $registers "g_pair\[$pair\].u_pair.$register"]]]
        set nearest [expr {min($nearest, [distance $centre $place])}]
      }
      if {$nearest > 15.0} {
        fault [format "spare cluster %s lies %.1f um from the arbiter of pair %d" $cluster $nearest $pair]
      }
    } elseif {[string match grid* $cluster]} {
      set nearest 1e9
      foreach point $grid_points {
        set nearest [expr {min($nearest, [distance $centre $point])}]
      }
      if {$nearest > 6.0} {
        fault [format "spare cluster %s lies %.1f um from the nearest grid point" $cluster $nearest]
      }
    }

    # ties and outputs
    set tie_net "NULL"
    foreach inst $insts {
      if {[[$inst getMaster] getName] == $tie_master} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set tie_net [$iterm getNet]
          }
        }
      }
    }
    if {$tie_net == "NULL"} {
      fault "spare cluster $cluster has no tie net"
      continue
    }
    foreach iterm [$tie_net getITerms] {
      if {[$iterm getInst] ni $insts} {
        fault "tie net [$tie_net getName] of cluster $cluster reaches [[$iterm getInst] getName]"
      }
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
          if {$net == "NULL" || $net == $tie_net || [clock_driver $net] == ""} {
            fault "spare clock [$inst getName]/[[$iterm getMTerm] getName] is not on the clock"
          }
        } elseif {[$iterm isInputSignal] && $net != $tie_net} {
          fault "spare input [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        } elseif {[$iterm isOutputSignal] && $net != "NULL" && $net != $tie_net && [llength [$net getITerms]] > 1} {
          fault "spare output [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
      }
    }
  }
  lappend notes "$spare_cells spare cells in [dict size $clusters] clusters"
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
