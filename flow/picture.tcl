foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(FLOW_STAGE).def

# units told apart by the colour of their registers
# only registers keep their unit's name after synthesis, so the gates between them stay uncoloured
set colours {u_fill* 0 u_request* 1 u_tags* 4 g_pair* 7 u_read_xbar* 3 u_writeback* 5}
foreach {pattern colour} $colours {
  select -type Inst -name $pattern -highlight $colour
}

# the two upper signal layers, over macros and registers
# the lower layers and the supply straps would cover the whole die at this scale
set hidden {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/*}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
gui::fit
save_image -area [ord::get_die_area] -width $::env(FLOW_PICTURE_WIDTH) {*}$options $::env(FLOW_PICTURE)
