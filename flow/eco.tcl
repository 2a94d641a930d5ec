source [file dirname [info script]]/eco_common.tcl

set added {}
proc add_cell {name master location pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    connect $inst $pin $net
  }
  lappend ::added $inst
  dict set ::pair_of $inst $::pair
  return $inst
}

# change of each pair's arbiter
set pairs 4
set anchors {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set nets [pair_nets $pair]
  dict with nets {}

  # the new cells gather between the registers whose inputs change
  lassign [centre $grant_write] x1 y1
  lassign [centre $merge_grant] x2 y2
  set anchor [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  lappend anchors $anchor

  set name "eco_pair${pair}"
  set count_low_n [new_net ${name}_refusals_0_n]
  set count_high_n [new_net ${name}_refusals_1_n]
  set count_low_next [new_net ${name}_refusals_0_next]
  set count_high_next [new_net ${name}_refusals_1_next]
  set flop_name "g_pair\\\[$pair\\\].u_pair"
  set count_low [add_cell "$flop_name.merge_refusals\\\[0\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_R $anchor \
    [list CLK $clock D $count_low_next QN $count_low_n]]
  set count_high [add_cell "$flop_name.merge_refusals\\\[1\\\]\$_DFF_P_" SDFHx1_ASAP7_75t_R $anchor \
    [list CLK $clock D $count_high_next QN $count_high_n]]

  # the merge takes the write when it has been refused twice, no hit read comes and the forward is idle
  set urgent [new_net ${name}_urgent]
  set taken [new_net ${name}_write_taken]
  set kept [new_net ${name}_write_kept]
  set merge_wins [new_net ${name}_merge_wins]
  set write_wins [new_net ${name}_write_wins]
  set refuse [new_net ${name}_refuse]
  set count_up [new_net ${name}_count_up]
  set count_some [new_net ${name}_count_some]
  set count_below_full [new_net ${name}_count_below_full]
  add_cell ${name}_gate_urgent NOR3x1_ASAP7_75t_R $anchor [list A $count_high_n B $forward C $read_next Y $urgent]
  add_cell ${name}_gate_taken AND4x1_ASAP7_75t_R $anchor [list A $urgent B $count_low_n C $waiting D $write_next Y $taken]
  add_cell ${name}_gate_merge_wins OR2x2_ASAP7_75t_R $anchor [list A $merge_next B $taken Y $merge_wins]
  add_cell ${name}_gate_kept INVx1_ASAP7_75t_R $anchor [list A $taken Y $kept]
  add_cell ${name}_gate_write_wins AND2x2_ASAP7_75t_R $anchor [list A $write_next B $kept Y $write_wins]
  add_cell ${name}_gate_refuse OR2x2_ASAP7_75t_R $anchor [list A $refused_next B $taken Y $refuse]
  foreach {head net} [list $merge_head $merge_wins $write_head $write_wins $refused_head $refuse] {
    connect [$head getInst] [[$head getMTerm] getName] $net
  }

  # refusal count, cleared by reset and by any cycle in which the merge does not wait and lose
  add_cell ${name}_gate_count_up NOR3x1_ASAP7_75t_R $anchor [list A $in_reset B $merge_next C $taken Y $count_up]
  add_cell ${name}_gate_count_low AND4x1_ASAP7_75t_R $anchor \
    [list A $count_up B $waiting C $count_high_n D $count_low_n Y $count_low_next]
  # the count's two bits differ. the fast library has no arcs for the kit's XOR cells, so a NAND and an OR
  # stand in for one
  add_cell ${name}_gate_count_some NAND2x1_ASAP7_75t_R $anchor [list A $count_high_n B $count_low_n Y $count_some]
  add_cell ${name}_gate_count_full OR2x2_ASAP7_75t_R $anchor [list A $count_high_n B $count_low_n Y $count_below_full]
  add_cell ${name}_gate_count_high AND4x1_ASAP7_75t_R $anchor \
    [list A $count_up B $waiting C $count_some D $count_below_full Y $count_high_next]

  dict set new_flops $pair [list $count_low $count_high]
}

# room beside each arbiter
set fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::fill_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

set by_row [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
dict for {y cells} $by_row {
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if {$run != {} && [lindex $run 2] == $x0} {
      lset run 2 $x1
      lset run 3 [concat [lindex $run 3] [list $cell]]
    } else {
      if {$run != {}} {
        lappend runs $run
      }
      set run [list $y $x0 $x1 [list $cell]]
    }
  }
  lappend runs $run
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# each cell, the widest first, takes the nearest run of fill cells in a row that is wide enough for it,
# and the fill cells under it are removed
proc place_beside {inst anchor} {
  lassign $anchor ax ay
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  for {set i 0} {$i < [llength $::runs]} {incr i} {
    lassign [lindex $::runs $i] y x0 x1
    if {$x1 - $x0 < $width || abs($y - $ay) > 20 * $::dbu} {
      continue
    }
    set x [expr {min(max($ax - $width / 2, $x0), $x1 - $width)}]
    set x [expr {$x0 + ($x - $x0) / $::site * $::site}]
    set distance [expr {abs($x + $width / 2 - $ax) + abs($y + $height / 2 - $ay)}]
    if {$best == {} || $distance < [lindex $best 0]} {
      set best [list $distance $i $x]
    }
  }
  lassign $best distance i x
  lassign [lindex $::runs $i] y x0 x1 cells
  set left {}
  set right {}
  foreach cell $cells {
    lassign $cell fx0 fx1 filler
    if {$fx1 <= $x} {
      lappend left $cell
    } elseif {$fx0 >= $x + $width} {
      lappend right $cell
    } else {
      lappend ::removed [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  set ::runs [lreplace $::runs $i $i [list $y $x0 $x $left] [list $y [expr {$x + $width}] $x1 $right]]
  $inst setOrient [dict get $::row_orient $y]
  $inst setLocation $x $y
}

proc by_width {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

set removed {}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [lsort -command by_width $added] {
  place_beside $inst [lindex $anchors [dict get $pair_of $inst]]
}

# legal sites for the new cells alone
# every other cell is locked while the legalizer runs, so nothing of the base moves
proc legalize {cells} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] < 0} {
      lappend statuses [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $statuses {
    [lindex $item 0] setPlacementStatus [lindex $item 1]
  }
  check_placement
}

legalize $added

# scan
join_chains $new_flops

# fill, supplies and routing of the nets whose pins changed
proc route_with_fill {} {
  filler_placement -prefix ECO_FILLER_ $::fill_masters
  route_changes
}

route_with_fill
define_process_corner -ext_model_index 0 X
extract
set touched [get_cells [lmap inst $added {$inst getName}]]
set repair_setup_margin $::env(ECO_SETUP_MARGIN)
set repair_hold_margin $::env(ECO_HOLD_MARGIN)
set touched_setup [touched_slack max slow]
set touched_hold [touched_slack min fast]
puts [format "eco: touched paths at %.1f ps setup (slow) and %.1f ps hold (fast)" $touched_setup $touched_hold]

# repair of the touched paths
# the base keeps its cells and nets, so repair can only size the new cells and buffer the nets that
# they drive
if {$touched_setup < $repair_setup_margin || $touched_hold < $repair_hold_margin} {
  global_route -start_incremental

  # the fill within a few microns of the arbiters gives way, so that repair finds room
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    lassign [centre $inst] x y
    foreach anchor $anchors {
      if {abs($x - [lindex $anchor 0]) < 4 * $dbu && abs($y - [lindex $anchor 1]) < 2 * $dbu} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  set own_nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set own_nets [$iterm getNet] 1
      }
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
    if {[lsearch -exact $added $inst] < 0} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $own_nets $net]} {
      $net setDoNotTouch 1
    }
  }
  repair_timing -setup -hold -setup_margin $repair_setup_margin -hold_margin $repair_hold_margin -skip_last_gasp -skip_cell_moves
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  # cells that repair added or sized are legalized into the room
  set repaired {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || ([lsearch -exact $added $inst] >= 0 && [dict get $masters $inst] != [[$inst getMaster] getName])} {
      lappend repaired $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL"} {
          lappend changed_nets [$iterm getNet]
        }
      }
    }
  }
  foreach inst $repaired {
    if {[lsearch -exact $added $inst] < 0} {
      lappend added $inst
    }
  }
  legalize $added
  route_with_fill
  extract
  set touched [get_cells [lmap inst $added {$inst getName}]]
  puts [format "eco: %d cells added or sized by repair, touched paths now at %.1f ps setup and %.1f ps hold" \
    [llength $repaired] [touched_slack max slow] [touched_slack min fast]]
}

set report $::env(REPORTS_DIR)/eco_paths.txt
report_checks -path_delay max -corner slow -through $touched -group_path_count 12 -endpoint_path_count 1 -digits 1 > $report
report_checks -path_delay min -corner fast -through $touched -group_path_count 12 -endpoint_path_count 1 -digits 1 >> $report
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]

# record
set changes [layout_changes]
set added_cells 0
set added_fill 0
foreach inst [dict get $changes added] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr added_fill
  } else {
    incr added_cells
  }
}
set moved [dict get $changes moved]
set resized [dict get $changes resized]
set record [open $::env(ECO_RECORD) w]
puts $record "cells_added $added_cells"
puts $record "cells_moved $moved"
puts $record "cells_resized $resized"
puts $record "fill_removed [llength $removed]"
puts $record "fill_added $added_fill"
puts $record "nets_rerouted [llength $rerouted]"
puts $record [format "worst_setup_slack_ps %.1f" $setup_slack]
puts $record [format "worst_hold_slack_ps %.1f" $hold_slack]
foreach inst $added {
  puts $record "  added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $rerouted {
  puts $record "  rerouted $name"
}
close $record
puts [exec cat $::env(ECO_RECORD)]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
