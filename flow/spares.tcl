set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
set ::spare_site [[[lindex [$::spare_block getRows] 0] getSite] getWidth]

# cluster contents
set ::spare_contents {}
foreach item $::env(SPARE_CELLS) {
  lassign [split $item :] master count
  if {[[ord::get_db] findMaster $master] == "NULL"} {
    utl::error FLW 970 "spare cell $master is not in the libraries"
  }
  lappend ::spare_contents $master $count
}
set ::spare_tie [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]

proc spare_type {master} {
  regexp {^([A-Z0-9]+?)x[0-9p]+_} $master -> type
  if {[string match SDFH* $type]} {
    return flop
  }
  return [string tolower $type]
}

# registers by the names that synthesis keeps
proc spare_registers {} {
  set registers [dict create]
  foreach inst [$::spare_block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
    }
  }
  return $registers
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# one cluster
# a spare flop's clock joins clk, so that the tree builder gives it a leaf and the timer sees a clocked
# register. an unclocked register would fail the check of constrained endpoints.
set ::spare_clock [[$::spare_block findBTerm clk] getNet]

proc add_cluster {name x y} {
  set block $::spare_block
  set tie [odb::dbInst_create $block $::spare_tie spare_${name}_tie]
  set low [odb::dbNet_create $block spare_${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set cells [list $tie]
  foreach {master count} $::spare_contents {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${name}_[spare_type $master]$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "CLOCK"} {
          $iterm connect $::spare_clock
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $inst
    }
  }

  set rows {0 0 0 0}
  set places {}
  foreach inst [lsort -command spare_wider $cells] {
    set row 0
    for {set candidate 1} {$candidate < 4} {incr candidate} {
      if {[lindex $rows $candidate] < [lindex $rows $row]} {
        set row $candidate
      }
    }
    lappend places [list $inst $row [lindex $rows $row]]
    lset rows $row [expr {[lindex $rows $row] + [[$inst getMaster] getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$rows]
  set core [$block getCoreArea]
  set left [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set bottom [expr {$y - 2 * $::spare_row_height}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $::spare_row_height * $::spare_row_height}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - 4 * $::spare_row_height)}]
  foreach place $places {
    lassign $place inst row offset
    set cell_x [expr {[$core xMin] + ($left + $offset - [$core xMin]) / $::spare_site * $::spare_site}]
    $inst setLocation $cell_x [expr {$bottom + $row * $::spare_row_height}]
    $inst setPlacementStatus PLACED
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  puts [format "spares: cluster %-8s at %7.2f %7.2f um, %d cells" $name \
    [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}] [llength $cells]]
  return [llength $cells]
}

proc spare_wider {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}

# a point that global placement left over a macro or its halo moves out past the nearest edge, where
# the detailed placer will put the registers around it
set ::spare_macros {}
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::spare_clearance [expr {4 * $::spare_dbu}]

proc free {x y} {
  set core [$::spare_block getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 0
  }
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $::spare_clearance && $x < $x1 + $::spare_clearance && $y > $y0 - $::spare_clearance && $y < $y1 + $::spare_clearance} {
      return 0
    }
  }
  return 1
}

proc free_point {x y} {
  if {[free $x $y]} {
    return [list $x $y]
  }
  set best {}
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $::spare_clearance || $x >= $x1 + $::spare_clearance || $y <= $y0 - $::spare_clearance || $y >= $y1 + $::spare_clearance} {
      continue
    }
    foreach candidate [list [list [expr {$x0 - $::spare_clearance}] $y] [list [expr {$x1 + $::spare_clearance}] $y] \
        [list $x [expr {$y0 - $::spare_clearance}]] [list $x [expr {$y1 + $::spare_clearance}]]] {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[free $cx $cy] && ($best == {} || $distance < [lindex $best 0])} {
        set best [list $distance $cx $cy]
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 971 "no free place for spares near [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}] um"
  }
  return [lrange $best 1 2]
}

# the second cluster of a pair stands eight rows north of the first, or south where that is not free
proc next_point {x y} {
  set step [expr {8 * $::spare_row_height}]
  if {[free $x [expr {$y + $step}]]} {
    return [list $x [expr {$y + $step}]]
  }
  return [free_point $x [expr {$y - $step}]]
}

set registers [spare_registers]
set points {}

# two clusters beside each pair's arbiter
# the registers whose next states the change order rewrites are grant_write and merge_grant
# where global placement leaves the two more than 20 um apart, a cluster goes beside each of them, since
# one between them would lie too far from both
set arbiter_split [expr {20 * $::spare_dbu}]
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [centre [dict get $registers "g_pair\[$pair\].u_pair.grant_write"]] x1 y1
  lassign [centre [dict get $registers "g_pair\[$pair\].u_pair.merge_grant"]] x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) > $arbiter_split} {
    lappend points arb${pair}a {*}[free_point $x1 $y1] arb${pair}b {*}[free_point $x2 $y2]
  } else {
    lassign [free_point [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] x y
    lappend points arb${pair}a $x $y arb${pair}b {*}[next_point $x $y]
  }
}

# two beside the request pipeline's control
# its one-bit registers hold the slot states, and their median place is the control's centre
set xs {}
set ys {}
dict for {name inst} $registers {
  if {[string match u_request.* $name] && ![regexp {\]$} $name]} {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
lassign [free_point [median $xs] [median $ys]] x y
lappend points request0 $x $y request1 {*}[next_point $x $y]

# a grid over the core, less the points beside a macro
set core [$::spare_block getCoreArea]
set columns 10
set grid_rows 4
set margin [expr {2 * $::spare_dbu}]
set number 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $grid_rows)}]
    set free 1
    foreach inst [$::spare_block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
          set free 0
        }
      }
    }
    if {$free} {
      lappend points [format grid%02d $number] $x $y
      incr number
    }
  }
}

set added 0
foreach {name x y} $points {
  incr added [add_cluster $name $x $y]
}
global_connect
puts "spares: [expr {[llength $points] / 3}] clusters, $added cells with their tie cells"
