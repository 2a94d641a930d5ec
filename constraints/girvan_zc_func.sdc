# period and port budgets of the configuration
source constraints/girvan_zc_budgets.tcl

# clocks
create_clock -name clk -period $main_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memory macros come with a typical view only, so they take 10% in place of 5%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_32x46}]

# test controls
# functional mode: the reset synchronizers drive their domains
set_case_analysis 0 [get_ports test_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    # sign-off holds scan_en low. The layout flow reads this file without SIGNOFF_MODE and leaves
    # scan_en free, so that its repair also sees the shift paths once the chains are stitched.
    set_case_analysis 0 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set main_side [at_mean_arrival clk]
set ring_side [at_mean_arrival ring_clk]

# west request
set request_inputs [get_ports {req_valid req_write req_tile* req_code* req_mask* req_wdata*}]
set_input_delay {*}$main_side -max $west_budget $request_inputs
set_input_delay {*}$main_side -min 0 $request_inputs
set_output_delay {*}$main_side -max $west_budget [get_ports req_ready]
set_output_delay {*}$main_side -min 0 [get_ports req_ready]

# east read data
set response_outputs [get_ports {rsp_valid rsp_tile* rsp_mask* rsp_data*}]
set_output_delay {*}$main_side -max $east_budget $response_outputs
set_output_delay {*}$main_side -min 0 $response_outputs

# north memory side
set memory_inputs [get_ports {mem_rd_req_ready mem_rd_valid mem_rd_id* mem_rd_sector* mem_rd_data* mem_wr_ready}]
set_input_delay {*}$main_side -max $north_budget $memory_inputs
set_input_delay {*}$main_side -min 0 $memory_inputs
set memory_outputs [get_ports {mem_rd_req_valid mem_rd_req_tile* mem_rd_req_mask* mem_rd_req_id* mem_wr_valid mem_wr_tile* mem_wr_sector* mem_wr_last mem_wr_data*}]
set_output_delay {*}$main_side -max $north_budget $memory_outputs
set_output_delay {*}$main_side -min 0 $memory_outputs

# south register ring
set ring_inputs [get_ports {ring_in_valid ring_in_flit* ring_node_id*}]
set_input_delay {*}$ring_side -max $ring_budget $ring_inputs
set_input_delay {*}$ring_side -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_flit*}]
set_output_delay {*}$ring_side -max $ring_budget $ring_outputs
set_output_delay {*}$ring_side -min 0 $ring_outputs

# scan ports
# chains 0 to 30 hold clk registers and chain 31 the ring node, so each port pair is timed on its own chain's clock
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30]}]
set_input_delay {*}$main_side -max $scan_budget $main_scan_inputs
set_input_delay {*}$main_side -min 0 $main_scan_inputs
set_output_delay {*}$main_side -max $scan_budget $main_scan_outputs
set_output_delay {*}$main_side -min 0 $main_scan_outputs
set_input_delay {*}$ring_side -max $ring_budget [get_ports {scan_in[31]}]
set_input_delay {*}$ring_side -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$ring_side -max $ring_budget [get_ports {scan_out[31]}]
set_output_delay {*}$ring_side -min 0 [get_ports {scan_out[31]}]

# scan enable in the layout flow
# it is given the registers' clock edge, which leaves the whole period to its buffer tree
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_input_delay {*}$main_side 0 [get_ports scan_en]
}

# resets
# each reset port asserts asynchronously and is released through a two-stage synchronizer of its own
# clock, so it is bounded to one period of that clock
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
# ring reset, bounded to one ring_clk period for the same reason
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# removal is not checked, because assertion is asynchronous and release is resynchronized
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# clk and ring_clk are asynchronous. Every crossing ends in a two-flop synchronizer or in data that is
# read only after a synchronized qualifier, so each direction is bounded to one clk period (the faster
# clock) to keep data ahead of its qualifier.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to main, bounded to one clk period for the same reason
set_max_delay $main_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# likewise from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
