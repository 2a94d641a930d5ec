# spares go in before the stitch, which leaves out their tied flops
set flow_dir [file dirname [info script]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
