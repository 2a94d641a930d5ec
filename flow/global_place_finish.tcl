# the change order rewrites each pair's grant_write and merge_grant from the same late inputs, so
# merge_grant stands beside grant_write, where the change's spares can reach both
set block [ord::get_db_block]
for {set pair 0} {$pair < 4} {incr pair} {
  set write [$block findInst "g_pair\\\[$pair\\\].u_pair.grant_write\$_DFF_P_"]
  set merge [$block findInst "g_pair\\\[$pair\\\].u_pair.merge_grant\$_DFF_P_"]
  if {$write == "NULL" || $merge == "NULL"} {
    utl::error FLW 990 "no grant registers of pair $pair"
  }
  lassign [$write getLocation] x y
  $merge setLocation [expr {$x + [[$write getMaster] getWidth]}] $y
  puts "merge grant of pair $pair moved beside its write grant"
}

# spares go in before the stitch, which leaves out their tied flops
set flow_dir [file dirname [info script]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
