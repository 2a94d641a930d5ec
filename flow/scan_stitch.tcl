set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set main_chains 31
set ring_chain 31

# flops of a clock
# the clock is followed from its port through clock gates, buffers and inverters to the scan flops
proc clock_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} {
        continue
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] == "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(ICG|BUF|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc centre {object} {
  set box [$object getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# units of a chain
# the first stage of a synchronizer travels with its second stage, so that it never ends a chain and
# its output reaches no flop but its own second stage
proc chain_units {flops} {
  set block [ord::get_db_block]
  set seconds {}
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[string match *.first_stage* $name]} {
      set second [$block findInst [string map {.first_stage .data_out} $name]]
      if {$second == "NULL" || [lsearch -exact $flops $second] < 0} {
        utl::error FLW 951 "synchronizer flop $name has no second stage in its clock domain"
      }
      lappend seconds $second
      lappend units [list {*}[centre $flop] [list $flop $second]]
    }
  }
  foreach flop $flops {
    if {[lsearch -exact $seconds $flop] < 0 && ![string match *.first_stage* [$flop getName]]} {
      lappend units [list {*}[centre $flop] [list $flop]]
    }
  }
  return $units
}

# order within a strip
# the chain climbs the western half of its strip and comes back down the eastern half, so both of
# its ends lie at the south edge, where the scan ports are
proc strip_order {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {([llength $units] + 1) / 2}]
  set west [lsort -integer -increasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $units $half end]]
  set flops {}
  foreach unit [concat $west $east] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

proc port_buffer {name net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set main_flops [clock_flops clk]
set ring_flops [clock_flops ring_clk]
# spare flops stay off the chains until a change uses one
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
if {[llength $main_flops] + [llength $ring_flops] != $scan_flops} {
  utl::error FLW 952 "[llength $main_flops] clk and [llength $ring_flops] ring_clk flops found, of $scan_flops scan flops and $spare_flops spares"
}

# strips of equal length
# the clk flops are cut by x into strips, one chain each, numbered from west to east like the ports
set units [lsort -integer -index 0 [chain_units $main_flops]]
set total [llength $main_flops]
set chains {}
set strip {}
set count 0
set done 0
foreach unit $units {
  lappend strip $unit
  incr count [llength [lindex $unit 2]]
  set target [expr {($total * ([llength $chains] + 1) + $main_chains - 1) / $main_chains}]
  if {$done + $count >= $target && [llength $chains] < $main_chains - 1} {
    lappend chains [strip_order $strip]
    incr done $count
    set strip {}
    set count 0
  }
}
lappend chains [strip_order $strip]
lappend chains [strip_order [chain_units $ring_flops]]

# stitching
# each link joins a flop's inverted output to the next scan input. the head is buffered at the
# scan_in port, and the tail replaces the tie cell that held scan_out low.
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set flops [lindex $chains $chain]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input getNet]
  if {$input_net == "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $input_net
  }
  set head [port_buffer scan_input_buffer_$chain $input_net [centre $input]]
  set net [odb::dbNet_create $block scan_chain_${chain}_head]
  [$head findITerm Y] connect $net

  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set output_net [$output getNet]
  foreach iterm [$output_net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set tail [port_buffer scan_output_buffer_$chain $net [centre $output]]
  [$tail findITerm Y] connect $output_net
}

# scan enable tree
# leaf buffers drive the enables of up to 40 flops and clock gates in a 10 um bin, and one buffer in
# each 40 um bin drives the leaves, so the enable settles well inside a main clock period
proc bins {points size} {
  set groups [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend groups "[expr {int($x / $size)}],[expr {int($y / $size)}]" $point
  }
  return [dict values $groups]
}

proc drive_group {name master points} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
  return [list {*}[centre $buffer] [$buffer findITerm A]]
}

# the buffers and inverter pairs that placement put on the enable are taken out, and the tree is
# built again from the port buffer
set port_net [[$block findBTerm scan_en] getNet]
set enable_net $port_net
set placed_buffers {}
set loads {}
set nets [list [list $port_net 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output_net [[$inst findITerm Y] getNet]
      lappend nets [list $output_net [expr {[regexp {INV} $master] ? !$inverted : $inverted}]]
      if {$net == $port_net && [string match BUF* $master]} {
        set enable_net $output_net
      } else {
        lappend placed_buffers $inst
      }
      continue
    }
    if {$inverted} {
      utl::error FLW 954 "[$inst getName] takes scan_en inverted"
    }
    lappend loads [list {*}[centre $iterm] $iterm]
  }
}
foreach inst $placed_buffers {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set leaves {}
set leaf_size [expr {10 * $dbu}]
foreach group [bins $loads $leaf_size] {
  set group [lsort -integer -index 0 $group]
  for {set i 0} {$i < [llength $group]} {incr i 40} {
    lappend leaves [drive_group scan_enable_leaf_[llength $leaves] BUFx4f_ASAP7_75t_R [lrange $group $i [expr {$i + 39}]]]
  }
}
set branches 0
foreach group [bins $leaves [expr {40 * $dbu}]] {
  set branch [drive_group scan_enable_branch_$branches BUFx12f_ASAP7_75t_R $group]
  [lindex $branch 2] connect $enable_net
  incr branches
}

global_connect

set lengths [lmap flops $chains {llength $flops}]
puts "scan: [llength $main_flops] clk flops in $main_chains chains of [tcl::mathfunc::min {*}[lrange $lengths 0 end-1]] to [tcl::mathfunc::max {*}[lrange $lengths 0 end-1]], [llength $ring_flops] ring_clk flops in chain $ring_chain"
puts "scan: enable tree of $branches branch and [llength $leaves] leaf buffers over [llength $loads] loads, [llength $placed_buffers] buffers and inverters of placement removed"
