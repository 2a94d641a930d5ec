define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# start of the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# registers and clock gates by the names that synthesis keeps
# an instance name loses its escapes and the suffix that synthesis gives a flop
set registers [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match SDFH* $master]} {
    dict set registers [regsub {\$.*$} $name {}] $inst
  } elseif {[string match ICG* $master]} {
    dict lappend gates [regsub {\.u_cell.*$} $name {}] $inst
  }
}

# scan chains of the clk flops
# each chain is followed from its scan input through buffers and inverters, as the chain report does
set main_chains 31
set chain_of [dict create]
for {set chain 0} {$chain < $main_chains} {incr chain} {
  set nets [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] == "SI"} {
        dict set chain_of $inst $chain
        lappend nets [[$inst findITerm QN] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

set changed_nets {}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] != "NULL"} {
    lappend ::changed_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

# the net that feeds a pin ahead of the buffers that serve it alone, and the pin at the head of those
# buffers. hold repair left delay cells ahead of some registers, which the new logic must neither tap
# nor lose.
proc source_net {iterm} {
  set head $iterm
  set net [$iterm getNet]
  while {1} {
    set driver {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$driver == {} || $loads != 1 || [llength [$net getBTerms]] > 0 || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return [list $net $head]
    }
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
  }
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# nets of one pair's rule
# they are found at the pins of the pair's registers and clock gates. a register's D carries its next
# state with the pair's reset applied, and the merge gate's enable is the waiting merge.
proc pair_nets {pair} {
  set prefix "g_pair\[$pair\].u_pair"
  foreach register {grant_write refused merge_grant grant_read merge_from_s3} {
    set $register [dict get $::registers $prefix.$register]
  }
  set reset_flop [dict get $::registers "pair_reset_n\[$pair\]"]

  set nets [dict create grant_write $grant_write merge_grant $merge_grant]
  dict set nets read_next [lindex [source_net [$grant_read findITerm D]] 0]
  lassign [source_net [$grant_write findITerm D]] write_next write_head
  lassign [source_net [$merge_grant findITerm D]] merge_next merge_head
  lassign [source_net [$refused findITerm D]] refused_next refused_head
  foreach key {write_next write_head merge_next merge_head refused_next refused_head} {
    dict set nets $key [set $key]
  }
  dict set nets forward [lindex [source_net [$merge_from_s3 findITerm D]] 0]
  dict set nets in_reset [[$reset_flop findITerm QN] getNet]
  dict set nets waiting [[[lindex [dict get $::gates $prefix.u_merge_data_gate] 0] findITerm ENA] getNet]
  dict set nets clock [[$grant_write findITerm CLK] getNet]
  return $nets
}

# scan
# the two count flops of a pair go into the chain just ahead of the nearest clk flop of a chain that no
# other pair has joined, one on their own clock leaf where there is one, so that the shift path sees no
# skew. that flop's scan enable leaf drives them too.
proc join_chains {new_flops} {
  set joined {}
  dict for {pair flops} $new_flops {
    lassign $flops count_low count_high
    lassign [centre $count_high] x y
    set best {}
    dict for {inst chain} $::chain_of {
      if {[lsearch -exact $joined $chain] >= 0 || [string match *first_stage* [$inst getName]] || [string match *data_out* [$inst getName]]} {
        continue
      }
      lassign [centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {[[$inst findITerm CLK] getNet] != [[$count_high findITerm CLK] getNet]} {
        incr distance [expr {100 * $::dbu}]
      }
      if {$best == {} || $distance < [lindex $best 0]} {
        set best [list $distance $inst $chain]
      }
    }
    lassign $best distance next chain
    lappend joined $chain
    set link [[$next findITerm SI] getNet]
    connect $count_low SI $link
    connect $count_high SI [[$count_low findITerm QN] getNet]
    connect $next SI [[$count_high findITerm QN] getNet]
    set enable [[$next findITerm SE] getNet]
    connect $count_low SE $enable
    connect $count_high SE $enable
    puts "eco: pair $pair count flops join chain $chain ahead of [$next getName]"
  }
}

# routing of the nets whose pins changed
set rerouted {}
proc route_changes {} {
  global_connect
  foreach net [lsort -unique $::changed_nets] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::rerouted [$net getName]
  }
  set ::changed_nets {}
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1
  check_antennas
}

# extracted wires for the timer
proc extract {} {
  set spef $::env(RESULTS_DIR)/6_1_fill.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# a change whose paths are not timed must not pass as met
proc touched_slack {delay corner} {
  set paths [find_timing_paths -through $::touched -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 985 "no timed path runs through the changed cells"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# cells added, moved and resized against the start
proc layout_changes {} {
  set changes [dict create added {} moved 0 resized 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]} {
      dict lappend changes added $inst
      continue
    }
    lassign [dict get $::before $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] != [list $x $y $orient]} {
      dict incr changes moved
    }
    if {[[$inst getMaster] getName] != $master} {
      dict incr changes resized
    }
  }
  dict set changes removed [expr {[dict size $::before] - ([llength [[ord::get_db_block] getInsts]] - [llength [dict get $changes added]])}]
  return $changes
}
