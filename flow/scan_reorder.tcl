set block [ord::get_db_block]

# scan chains by clock leaf
# within each chain the flops of one leaf of the tree are brought together, in the order in which the
# chain first meets each leaf. a link between flops of one leaf has almost no skew and needs no hold
# buffer. the buffers that placement put on the old links are removed once they drive nothing.
proc link_stop {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && ![string match scan_output_buffer_* [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match scan_output_buffer_* [$inst getName]]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set moved 0
for {set chain 0} {$chain < 32} {incr chain} {
  set head [$block findInst scan_input_buffer_$chain]
  set tail [$block findInst scan_output_buffer_$chain]
  set flops {}
  set net [[$head findITerm Y] getNet]
  while {1} {
    set stops [link_stop $net]
    if {[llength $stops] != 1} {
      utl::error FLW 955 "chain $chain: [llength $stops] loads after [llength $flops] flops"
    }
    set stop [lindex $stops 0]
    if {$stop == $tail} {
      break
    }
    lappend flops $stop
    set net [[$stop findITerm QN] getNet]
  }

  set units {}
  set first_seen [dict create]
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    if {[string match *.data_out* [$flop getName]] && $i > 0 && [string match *.first_stage* [[lindex $flops [expr {$i - 1}]] getName]]} {
      continue
    }
    set unit [list $flop]
    if {[string match *.first_stage* [$flop getName]]} {
      lappend unit [lindex $flops [expr {$i + 1}]]
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $first_seen $leaf]} {
      dict set first_seen $leaf [dict size $first_seen]
    }
    lappend units [list [dict get $first_seen $leaf] $i $unit]
  }
  set order {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units]] {
    lappend order {*}[lindex $unit 2]
  }

  set net [[$head findITerm Y] getNet]
  set position 0
  foreach flop $order {
    if {$flop != [lindex $flops $position]} {
      incr moved
    }
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] != $net} {
      $scan_input disconnect
      $scan_input connect $net
    }
    set net [[$flop findITerm QN] getNet]
    incr position
  }
  set tail_input [$tail findITerm A]
  if {[$tail_input getNet] != $net} {
    $tail setDoNotTouch 0
    $tail_input disconnect
    $tail_input connect $net
    $tail setDoNotTouch 1
  }
}

# link buffers left without loads
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output == "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output != "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set found 1
    }
  }
}
puts "scan: $moved flops moved in their chains to follow the clock leaves, $removed link buffers removed"
