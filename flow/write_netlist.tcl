read_db $::env(RESULTS_DIR)/$::env(FLOW_STAGE).odb

# taps and fill carry no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match "TAPCELL*" [$cell getName]] || [string match "FILLER*" [$cell getName]] || [string match "DECAP*" [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_NETLIST)
