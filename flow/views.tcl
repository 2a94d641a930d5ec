set corner $::env(FLOW_CORNER)
set views $::env(FLOW_VIEWS)

# one corner a session
# with several corners loaded, the fast model takes the slow clock-to-output and hides hold misses
# at the parent
switch $corner {
  ss { set libs $::env(SLOW_LIB_FILES) }
  tt { set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  ff { set libs $::env(FAST_LIB_FILES) }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics
source $::env(SET_RC_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# the kit has one set of extraction rules, so every corner gets the same wires and the SS session
# keeps its file
set spef $views/girvan_zc_$corner.spef
write_spef $spef
read_spef $spef
if {$corner == "ss"} {
  file rename -force $spef $views/girvan_zc.spef
} else {
  file delete $spef
}

# the model's constraints name no driving cell, so the parent's own drivers are not counted twice
read_sdc $::env(FLOW_SDC)
write_timing_model -library_name girvan_zc_$corner $views/girvan_zc_$corner.lib

# abstract and netlist
if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/girvan_zc.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/girvan_zc.v
}
