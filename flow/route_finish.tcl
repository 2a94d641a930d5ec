# constraints on the routed clock tree
# the port budgets count from the register nearest the mean clock arrival, which was chosen on the
# estimates behind the tree. it is chosen again on the extracted tree before the last repair.
set spef $::env(RESULTS_DIR)/5_2_route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(CLOCKED_SDC_FILE)

source $::env(ROUTE_REPAIR_TCL)
