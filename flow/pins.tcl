set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set corner 3.0

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# spreads the ports evenly from one end of a stretch of edge to the other, alternating between two layers.
proc place_edge {names edge layers from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name [lindex $names $i] -layer [lindex $layers [expr {$i % 2}]] \
      -location $location -force_to_die_boundary
  }
}

# west: requests
set west [concat [lrange [ports req_wdata*] 0 511] \
  [ports req_ready] [ports req_valid] [ports req_write] [ports req_code*] [ports req_mask*] [ports req_tile*] \
  [lrange [ports req_wdata*] 512 end]]
place_edge $west west {M4 M6} $corner [expr {$die_height - $corner}]

# east: read data
set east [concat [lrange [ports rsp_data*] 0 511] \
  [ports rsp_valid] [ports rsp_mask*] [ports rsp_tile*] \
  [lrange [ports rsp_data*] 512 end]]
place_edge $east east {M4 M6} $corner [expr {$die_height - $corner}]

# north: memory side
# read and write sector bits alternate over the pair columns, fill requests and returns sit west, writeback east
set sector_bits {}
foreach read [ports mem_rd_data*] write [ports mem_wr_data*] {
  lappend sector_bits $read $write
}
set north [concat [ports mem_rd_req_*] [ports mem_rd_valid] [ports mem_rd_id*] [ports mem_rd_sector*] \
  $sector_bits \
  [ports mem_wr_valid] [ports mem_wr_ready] [ports mem_wr_last] [ports mem_wr_sector*] [ports mem_wr_tile*]]
place_edge $north north {M5 M7} $corner [expr {$die_width - $corner}]

# south: ring, test and clocks
set middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M7 -location [list $middle 0] -force_to_die_boundary
set south_west [concat [ports scan_in*] [ports scan_en] [ports test_mode] [ports rst_n]]
set south_east [concat [ports ring_clk] [ports ring_rst_n] [ports ring_node_id*] \
  [ports ring_in_*] [ports ring_out_*] [ports scan_out*]]
place_edge $south_west south {M5 M7} $corner [expr {$middle - 2.0}]
place_edge $south_east south {M5 M7} [expr {$middle + 2.0}] [expr {$die_width - $corner}]

set placed [llength [concat $west $east $north $south_west $south_east clk]]
set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 921 "pins: $placed of $total ports have an edge"
}
puts "pins: $placed ports placed by edge"
