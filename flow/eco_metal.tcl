source [file dirname [info script]]/eco_common.tcl

# routing layers of a net's wire
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer != "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

# slack at the pins of the changed registers and through the spares, on the wires at hand
proc slack_at {pins delay corner} {
  set worst 1e9
  foreach pin $pins {
    foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# the base's extracted wires, for the slack before the change
define_process_corner -ext_model_index 0 X
extract
set pairs 4
set changed_pins {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  foreach register {grant_write merge_grant refused} {
    lappend changed_pins [get_pins "[[dict get $registers "g_pair\[$pair\].u_pair.$register"] getName]/D"]
  }
}
set before_setup [slack_at $changed_pins max slow]
set before_hold [slack_at $changed_pins min fast]
puts [format "eco: changed registers at %.1f ps setup (slow) and %.1f ps hold (fast) before the change" $before_setup $before_hold]

# the cone of one pair, as synthesis mapped it onto the spare types
set file [open $::env(ECO_CONE)]
set text [read $file]
close $file
if {[regexp {\massign\M} $text]} {
  utl::error FLW 980 "the cone netlist has an assign, which no spare can build"
}
set cone {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $pins] {
    if {[regexp {^[0-9]+'} $net]} {
      utl::error FLW 984 "the cone netlist ties $name/$pin to a constant, which would need a tie cell"
    }
    lappend connections $pin $net
  }
  lappend cone [list $master $name $connections]
}

# gates in order from the cone's inputs to its outputs
set driven [dict create]
foreach gate $cone {
  lassign $gate master name connections
  dict set driven [dict get $connections Y] 1
}
set ordered {}
set ready [dict create]
while {[llength $ordered] < [llength $cone]} {
  set progress 0
  foreach gate $cone {
    lassign $gate master name connections
    if {[dict exists $ready $name]} {
      continue
    }
    set inputs_ready 1
    dict for {pin net} $connections {
      if {$pin != "Y" && [dict exists $driven $net] && ![dict exists $ready net:$net]} {
        set inputs_ready 0
      }
    }
    if {$inputs_ready} {
      lappend ordered $gate
      dict set ready $name 1
      dict set ready net:[dict get $connections Y] 1
      set progress 1
    }
  }
  if {!$progress} {
    utl::error FLW 981 "the cone netlist has a loop"
  }
}

# free spares of each cluster by master
# a spare is free while every input but a flop's clock is on its cluster's tie net
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+[0-9]+[ab]?)_} [$inst getName] -> cluster] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] != "CLOCK" \
        && ([$iterm getNet] == "NULL" || ![string match spare_*_low [[$iterm getNet] getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares "$cluster [[$inst getMaster] getName]" $inst
  }
}

# spares of each master that one pair's change takes
set needed [dict create SDFHx1_ASAP7_75t_R 2]
foreach gate $ordered {
  dict incr needed [lindex $gate 0]
}

# inputs of the cone that reach each of its nets
set reach [dict create]
foreach gate $ordered {
  lassign $gate master name connections
  set sources {}
  dict for {pin net} $connections {
    if {$pin == "Y"} {
      continue
    }
    if {[dict exists $reach $net]} {
      lappend sources {*}[dict get $reach $net]
    } else {
      lappend sources $net
    }
  }
  dict set reach [dict get $connections Y] [lsort -unique $sources]
}

# the cluster that takes a pair's whole change: of those that still hold every spare it needs, the one
# whose worst path from an input of the change to a register that it drives is least late, counting the
# input's arrival, the required time at the register and the wire through the cluster. the registers of
# one arbiter can lie far apart, and a cluster beside one of them then leaves the others a long wire on a
# spare gate. the wire is taken at 1.1 ps per um, as a spare gate drives it at SS.
proc home_cluster {pair paths} {
  set clusters [lsort -unique [lmap key [dict keys $::spares] {lindex $key 0}]]
  set order [concat [list arb${pair}a arb${pair}b] [lsearch -all -inline -not -regexp $clusters "^arb${pair}\[ab\]\$"]]
  set best {}
  foreach cluster $order {
    set whole 1
    dict for {master count} $::needed {
      if {![dict exists $::spares "$cluster $master"] || [llength [dict get $::spares "$cluster $master"]] < $count} {
        set whole 0
      }
    }
    if {!$whole} {
      continue
    }
    set x 0
    set y 0
    set count 0
    dict for {key insts} $::spares {
      if {[lindex $key 0] == $cluster} {
        foreach inst $insts {
          lassign [centre $inst] ix iy
          incr x $ix
          incr y $iy
          incr count
        }
      }
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set latest -1e9
    foreach path $paths {
      lassign $path input arrival output required
      set length [expr {(abs($x - [lindex $input 0]) + abs($y - [lindex $input 1])
                         + abs($x - [lindex $output 0]) + abs($y - [lindex $output 1])) / double($::dbu)}]
      set latest [expr {max($latest, $arrival + 1.1 * $length - $required)}]
    }
    if {$best == {} || $latest < [lindex $best 0]} {
      set best [list $latest $cluster]
    }
  }
  if {$best == {}} {
    utl::error FLW 982 "no cluster holds the whole change of pair $pair"
  }
  return [lindex $best 1]
}

# the free spare of a master nearest to a place, in the preferred cluster while it has one free and
# otherwise in the pair's own clusters
proc take_spare {pair master place {preferred {}}} {
  set best {}
  set clusters [list arb${pair}a arb${pair}b]
  if {$preferred != {} && [dict exists $::spares "$preferred $master"] && [dict get $::spares "$preferred $master"] != {}} {
    set clusters [list $preferred]
  }
  foreach cluster $clusters {
    if {![dict exists $::spares "$cluster $master"]} {
      continue
    }
    foreach inst [dict get $::spares "$cluster $master"] {
      lassign [centre $inst] x y
      set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
      if {$best == {} || $distance < [lindex $best 0]} {
        set best [list $distance $cluster $inst]
      }
    }
  }
  if {$best == {}} {
    utl::error FLW 982 "no free $master left beside the arbiter of pair $pair"
  }
  lassign $best distance cluster inst
  set list [dict get $::spares "$cluster $master"]
  dict set ::spares "$cluster $master" [lsearch -all -inline -not -exact $list $inst]
  lappend ::used $inst

  # the spare and its tie net were dont_touch in the base
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# mean place of the pins on a list of nets that are already placed
proc mean_place {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match spare_* [$inst getName]] && [lsearch -exact $::used $inst] < 0} {
        continue
      }
      lassign [centre $inst] ix iy
      incr x $ix
      incr y $iy
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# the first copy of a signal that repair passed through buffers or pairs of inverters, which lies where the
# signal is made and is its earliest arrival. a copy farther on can sit beside a far register
proc earliest_copy {net} {
  while {1} {
    set driver [single_driver $net]
    if {$driver == {}} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    set input [[[$driver getInst] findITerm A] getNet]
    if {[regexp {^(BUF|HB)} [$master getName]] && [load_count $input] == 1} {
      set net $input
      continue
    }
    if {![regexp {^INV} [$master getName]] || [load_count $input] != 1} {
      return $net
    }
    set first [single_driver $input]
    if {$first == {} || ![regexp {^INV} [[[$first getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$first getInst] findITerm A] getNet]
  }
}

proc single_driver {net} {
  if {$net == "NULL" || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver == {} || [[$driver getInst] findITerm A] == "NULL"} {
    return {}
  }
  return $driver
}

proc load_count {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# each pair's change from its own two clusters
set used {}
set new_flops [dict create]
set registers_held {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set nets [pair_nets $pair]
  dict with nets {}
  set name "eco_metal_pair${pair}"
  foreach port {forward read_next waiting in_reset} {
    set copy [earliest_copy [set $port]]
    if {$copy != [set $port]} {
      puts "eco: pair $pair takes $port from [$copy getName], ahead of [[set $port] getName]"
      set $port $copy
    }
  }

  # the cluster of the whole change, from the paths of the base's nets through it to the registers that
  # it drives, on the base's extracted wires
  set paths {}
  foreach {port head} [list merge_wins $merge_head write_wins $write_head refuse $refused_head] {
    set head_pin [get_pins "[[$head getInst] getName]/[[$head getMTerm] getName]"]
    set required [get_property $head_pin required_max]
    foreach input [dict get $reach $port] {
      if {![info exists $input]} {
        continue
      }
      foreach iterm [[set $input] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          set arrival [get_property $driver arrival_max]
          if {$arrival != {} && $required != {}} {
            lappend paths [list [centre [$iterm getInst]] $arrival [centre [$head getInst]] $required]
          }
        }
      }
    }
  }
  set home [home_cluster $pair $paths]
  puts "eco: pair $pair takes its spares from cluster $home"

  # count flops nearest to grant_write
  # a spare flop keeps the clock leaf that the base gave it, since the frozen check holds the clock tree
  set flops {}
  foreach bit {0 1} {
    set flop [take_spare $pair SDFHx1_ASAP7_75t_R [centre $grant_write] $home]
    lappend flops $flop
    lappend registers_held [list "g_pair\[$pair\].u_pair.merge_refusals\[$bit\]" [$flop getName]]
  }
  dict set new_flops $pair $flops
  lassign $flops count_low count_high

  set cone_nets [dict create]
  foreach port {forward read_next waiting write_next merge_next refused_next in_reset} {
    dict set cone_nets $port [set $port]
  }
  foreach {port flop} [list count_low_n $count_low count_high_n $count_high] {
    set output [[$flop findITerm QN] getNet]
    if {$output == "NULL"} {
      set output [new_net ${name}_$port]
      connect $flop QN $output
    }
    dict set cone_nets $port $output
  }
  foreach port {merge_wins write_wins refuse count_low_next count_high_next} {
    dict set cone_nets $port [new_net ${name}_$port]
  }

  foreach gate $ordered {
    lassign $gate master gate_name connections
    set gate_nets {}
    dict for {pin net} $connections {
      if {![dict exists $cone_nets $net]} {
        dict set cone_nets $net [new_net ${name}_[string trim $net _]]
      }
      lappend gate_nets [dict get $cone_nets $net]
    }
    set place [mean_place $gate_nets]
    if {$place == {}} {
      set place [centre $grant_write]
    }
    set spare [take_spare $pair $master $place $home]
    dict for {pin net} $connections {
      connect $spare $pin [dict get $cone_nets $net]
    }
  }

  foreach {flop next} [list $count_low count_low_next $count_high count_high_next] {
    connect $flop D [dict get $cone_nets $next]
  }
  foreach {head port} [list $merge_head merge_wins $write_head write_wins $refused_head refuse] {
    connect [$head getInst] [[$head getMTerm] getName] [dict get $cone_nets $port]
  }
}

# scan
join_chains $new_flops

# timing on placement wires, before any wire changes
# the change can't be repaired, so a choice of spares that misses the margins stops here
set changed_nets [lsort -unique $changed_nets]
set touched [get_cells [lmap inst $used {$inst getName}]]
estimate_parasitics -placement
set estimate_setup [touched_slack max slow]
set estimate_hold [touched_slack min fast]
puts [format "eco: touched paths at %.1f ps setup (slow) and %.1f ps hold (fast) on placement wires" $estimate_setup $estimate_hold]
set report $::env(REPORTS_DIR)/eco_paths.placement.txt
report_checks -path_delay max -corner slow -through $touched -group_path_count 12 -endpoint_path_count 1 -digits 1 > $report
report_checks -path_delay min -corner fast -through $touched -group_path_count 12 -endpoint_path_count 1 -digits 1 >> $report
if {$estimate_setup < $::env(ECO_SETUP_MARGIN) || $estimate_hold < $::env(ECO_HOLD_MARGIN)} {
  utl::error FLW 983 "the spares miss the margins of $::env(ECO_SETUP_MARGIN) ps setup and $::env(ECO_HOLD_MARGIN) ps hold"
}

# routing of the changed nets alone
set old_layers [dict create]
foreach net $changed_nets {
  foreach layer [wire_layers $net] {
    dict set old_layers $layer 1
  }
}
route_changes
set new_layers [dict create]
foreach name $rerouted {
  foreach layer [wire_layers [$block findNet $name]] {
    dict set new_layers $layer 1
  }
}
extract
set after_setup [touched_slack max slow]
set after_hold [touched_slack min fast]
set changed_setup [slack_at $changed_pins max slow]
set changed_hold [slack_at $changed_pins min fast]
puts [format "eco: touched paths at %.1f ps setup (slow) and %.1f ps hold (fast) on extracted wires" $after_setup $after_hold]

set report $::env(REPORTS_DIR)/eco_paths.txt
report_checks -path_delay max -corner slow -through $touched -group_path_count 12 -endpoint_path_count 1 -digits 1 > $report
report_checks -path_delay min -corner fast -through $touched -group_path_count 12 -endpoint_path_count 1 -digits 1 >> $report

# record
set changes [layout_changes]
set types [dict create]
foreach inst $used {
  dict incr types [[$inst getMaster] getName]
}
set left [dict create]
dict for {key insts} $spares {
  dict incr left [lindex $key 1] [llength $insts]
}
set record [open $::env(ECO_RECORD) w]
puts $record "cells_added [llength [dict get $changes added]]"
puts $record "cells_removed [dict get $changes removed]"
puts $record "cells_moved [dict get $changes moved]"
puts $record "cells_resized [dict get $changes resized]"
puts $record "spares_used [llength $used]"
puts $record "nets_rerouted [llength $rerouted]"
puts $record "layers_before [lsort [dict keys $old_layers]]"
puts $record "layers_after [lsort [dict keys $new_layers]]"
puts $record [format "changed_registers_setup_ps %.1f %.1f" $before_setup $changed_setup]
puts $record [format "changed_registers_hold_ps %.1f %.1f" $before_hold $changed_hold]
puts $record [format "touched_setup_ps %.1f %.1f" $estimate_setup $after_setup]
puts $record [format "touched_hold_ps %.1f %.1f" $estimate_hold $after_hold]
puts $record [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $record [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
dict for {master count} $types {
  puts $record "  used $master $count"
}
dict for {master count} $left {
  puts $record "  left $master $count"
}
foreach item $registers_held {
  puts $record "  register [lindex $item 0] [lindex $item 1]"
}
foreach inst $used {
  puts $record "  spare [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $rerouted {
  puts $record "  rerouted $name"
}
close $record
puts [exec cat $::env(ECO_RECORD)]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
