# libraries
# the first file sets the time unit, so the macros' nanosecond views come last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)
set_thread_count $::env(SYNTH_THREADS)

# sources
read_rtl -top girvan_zc -parameter FILL_ENTRIES=$::env(FILL_ENTRIES) {*}$::env(SYNTH_RTL)

# netlist form
# registers that are constant or equal from reset on are kept, because the netlist is later
# compared register by register with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

# constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)
# port budgets count from the registers' mean clock arrival, so clocks are ideal here with no tree
set_clock_latency 0 [all_clocks]
# paths between registers are built for 5% more delay, as room for what placement adds
set_layout_estimate -figures {derate 0.05}

set out $::env(SYNTH_DIR)
synthesize -stages $out/stages

# reports
report_results > $out/girvan_zc.results.txt
report_cell_usage > $out/girvan_zc.cells.txt
report_estimate -path_count 4 > $out/girvan_zc.estimate.txt
report_checks -path_count 20 -format end > $out/girvan_zc.ends.txt
report_checks -path_count 5 > $out/girvan_zc.paths.txt
write_register_record $out/girvan_zc.registers.tsv

write_netlist $out/girvan_zc.v
