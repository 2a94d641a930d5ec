read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb
set block [ord::get_db_block]
set main_chains 31

# next scan input or scan output
# from a net the search passes only buffers and inverters, counting the inversions, since repair may
# have put either kind on a link
proc next_stop {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

set report [open $::env(FLOW_SCAN_CHAINS) w]
set faults {}
set lengths {}
for {set chain 0} {$chain <= $main_chains} {incr chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set end ""
  while {$end == ""} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      lappend faults "chain $chain: [llength $stops] loads after [llength $flops] flops"
      break
    }
    lassign [lindex $stops 0] kind object path_inverted
    set inverted [expr {$inverted ^ $path_inverted}]
    if {$kind == "port"} {
      set end $object
      break
    }
    lappend flops [list $object $inverted]
    set net [[$object findITerm QN] getNet]
    set inverted [expr {!$inverted}]
  }
  if {$end != "scan_out\[$chain\]"} {
    lappend faults "chain $chain ends at '$end'"
  }
  set last [lindex $flops end 0]
  if {$last != "" && [string match *.first_stage* [$last getName]]} {
    lappend faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set name [[lindex $flops $i 0] getName]
    if {[string match *.first_stage* $name] && [[lindex $flops [expr {$i + 1}] 0] getName] != [string map {.first_stage .data_out} $name]} {
      lappend faults "chain $chain: synchronizer stage $name is not followed by its second stage"
    }
  }

  set clock [expr {$chain < $main_chains ? "clk" : "ring_clk"}]
  puts $report "chain $chain clock $clock in scan_in\[$chain\] out $end length [llength $flops] output_inverted $inverted"
  set position 0
  foreach flop $flops {
    puts $report "  $position [lindex $flop 1] [[lindex $flop 0] getName]"
    incr position
  }
  lappend lengths [llength $flops]
}
close $report

# balance of the clk chains
set main_lengths [lrange $lengths 0 [expr {$main_chains - 1}]]
set shortest [tcl::mathfunc::min {*}$main_lengths]
set longest [tcl::mathfunc::max {*}$main_lengths]
if {$longest - $shortest > 0.01 * $shortest} {
  lappend faults "clk chains from $shortest to $longest flops, more than 1% apart"
}

# a spare flop that no change has used has its scan input tied low
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm SI] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[unused_spare $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
  lappend faults "[tcl::mathop::+ {*}$lengths] flops in chains, of $scan_flops clocked scan flops"
}

foreach fault $faults {
  puts "scan fault: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 953 "[llength $faults] faults in the scan chains"
}
puts "scan chains: clk chains of $shortest to $longest flops, ring_clk chain of [lindex $lengths end], $scan_flops flops in all, $spare_flops unused spare flops"
