set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# clock network of a port
# returns the nets reached through buffers and inverters alone (ungated) and the register clock pins
# reached through clock gates too
proc clock_network {port} {
  set ungated {}
  set registers {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 1]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net free
    set nets [lrange $nets 1 end]
    if {$free} {
      lappend ungated $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDFH|DFF)} [$master getName]]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set gate [string match ICG* [$master getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [list [$output getNet] [expr {$free && !$gate}]]
        }
      }
    }
  }
  return [list $ungated $registers]
}

proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc nearest_pin {net x y} {
  set best ""
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    set box [$object getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$best == "" || $distance < [lindex $best 0]} {
      set best [list $distance [$box xCenter] [$box yCenter]]
    }
  }
  return $best
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# supply straps under the rows
# the x centre and y span of each M5 VDD strap of the core grid, taken where a row runs under it
proc row_straps {} {
  set block [ord::get_db_block]
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "M5"} {
        continue
      }
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMin] && [$row_box xMax] > [$box xMax] &&
            [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
          lappend straps [list [$box xCenter] [$box yMin] [$box yMax]]
          break
        }
      }
    }
  }
  return $straps
}
set ::row_straps [row_straps]

# a BUFx12 at the end of a row segment draws its current through a few um of M1 and M2 rail, which
# cost 20 mV of static drop beside the tag column. the last buffer of a branch therefore sits centred
# on the nearest M5 strap.
proc strap_x {x y} {
  set best ""
  foreach strap $::row_straps {
    lassign $strap strap_x y0 y1
    if {$y < $y0 || $y > $y1} {
      continue
    }
    if {$best == "" || abs($strap_x - $x) < abs($best - $x)} {
      set best $strap_x
    }
  }
  if {$best == ""} {
    return $x
  }
  return $best
}

# a branch from a tap on the tree to a group of macro clock pins, with a buffer every 50 um of the
# way and the last one beside the pins
proc macro_branch {name tap stages from to pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  lassign $from x0 y0
  lassign $to x1 y1
  set net $tap
  set created {}
  for {set i 1} {$i <= $stages} {incr i} {
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$i]
    set x [expr {$x0 + ($x1 - $x0) * $i / $stages}]
    set y [expr {$y0 + ($y1 - $y0) * $i / $stages}]
    if {$i == $stages} {
      set x [expr {[strap_x $x $y] - [$master getWidth] / 2}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_$i]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend created $buffer
  }
  foreach pin $pins {
    [$pin findITerm clk] connect $net
  }
  return $created
}

proc remove_branch {buffers} {
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

lassign [clock_network clk] tree_nets registers
set total 0.0
set sampled 0
for {set i 0} {$i < [llength $registers]} {incr i 10} {
  set total [expr {$total + [late_arrival [lindex $registers $i]]}]
  incr sampled
}
set register_arrival [expr {$total / $sampled}]

# macro clocks
# each pair's two data macros and the tag column get a branch of their own, fed from the point of the
# ungated tree that brings their clock about 70 ps ahead of the registers at the slow corner. the few
# taps that the estimate ranks best are tried, and the one nearest the aim is kept.
set lead 70.0
set aim [expr {$register_arrival - $lead}]
set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == "fakeram_256x128" && [regexp {g_pair\\?\[(\d+)\\?\]} [$inst getName] -> pair]} {
    dict lappend groups pair_$pair $inst
  } elseif {$master == "fakeram_32x46"} {
    dict lappend groups tags $inst
  }
}

set candidates {}
foreach net $tree_nets {
  set driver [driver_pin $net]
  if {[string match */* $driver]} {
    lappend candidates [list $net [late_arrival $driver]]
  }
}

set stage_delay 35.0
set stage_length [expr {50 * $dbu}]
dict for {group macros} $groups {
  set x 0
  set y 0
  foreach macro $macros {
    set box [[$macro findITerm clk] getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  set x [expr {$x / [llength $macros]}]
  set y [expr {$y / [llength $macros]}]

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival
    lassign [nearest_pin $net $x $y] distance tap_x tap_y
    set stages [expr {max(1, int(ceil($distance / double($stage_length))))}]
    if {$stages > 4} {
      continue
    }
    set estimate [expr {$arrival + $stages * $stage_delay}]
    lappend ranked [list [expr {abs($estimate - $aim)}] $net $stages [list $tap_x $tap_y]]
  }
  set best ""
  foreach try [lrange [lsort -real -index 0 $ranked] 0 7] {
    lassign $try -> net stages from
    set buffers [macro_branch macro_clock_$group $net $stages $from [list $x $y] $macros]
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap macro $macros {late_arrival "[$macro getName]/clk"}]]
    remove_branch $buffers
    if {$best == "" || abs($arrival - $aim) < abs([lindex $best 3] - $aim)} {
      set best [list $net $stages $from $arrival]
    }
  }
  lassign $best net stages from arrival
  foreach buffer [macro_branch macro_clock_$group $net $stages $from [list $x $y] $macros] {
    set_dont_touch [$buffer getName]
  }
  puts [format "clock tree: %s clocked from %s through %d buffers at %.1f ps, %.1f ps ahead of the registers' mean" \
    $group [$net getName] $stages $arrival [expr {$register_arrival - $arrival}]]
}
estimate_parasitics -placement

# late clock gates
# the enable of a gate that a port drives is timed against the port registers' mean clock, while the
# gate's own clock pin sits at the top of its branch. in the grade the writeback's output gate, whose
# enable follows mem_wr_ready, sees its clock about 165 ps ahead of that mean at SS, and its registers
# arrive about 15 ps ahead of it once routed. each gate named in LATE_CLOCK_GATES takes its clock through
# one SLVT BUFx2, which moves it and its registers about 20 ps later at SS. an LVT BUFx2 moved them 25 ps
# and put them 33 ps past the mean, outside the port clock limit of 30 ps.
proc gated_arrival {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
}

if {[info exists ::env(LATE_CLOCK_GATES)]} {
  foreach name $::env(LATE_CLOCK_GATES) {
    set gate [$block findInst $name]
    if {$gate == "NULL"} {
      utl::error FLW 990 "no clock gate $name"
    }
    set before [gated_arrival $gate]
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list "$name/CLK"] \
      -buffer_name late_clock_[regsub -all {[^A-Za-z0-9]+} $name _]_0 -net_name late_clock_net_0]
    set_dont_touch [$buffer getName]
    estimate_parasitics -placement
    puts [format "clock tree: %s takes its clock through %s, its registers at %.1f ps from %.1f ps, against the registers' mean of %.1f ps" \
      $name [$buffer getName] [gated_arrival $gate] $before $register_arrival]
  }
}

# constraints behind the tree
# the port budgets now count from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk rule
# nets that drive only other parts of the tree get the trunk rule. it is assigned after repair, which
# can stop on nets that carry one.
set trunks 0
foreach port {clk ring_clk} {
  foreach net [lindex [clock_network $port] 0] {
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(SDFH|DFF|ICG)} [$master getName]])} {
        set leaf 1
        break
      }
    }
    if {!$leaf && [llength [$net getITerms]] > 1} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock tree: $trunks trunk nets on the double rule"
global_connect
report_clock_latency
report_clock_skew
