rtl/zc_pkg.sv
rtl/zc_sync.sv
rtl/zc_reset_sync.sv
rtl/zc_clock_gate.sv
rtl/zc_data_ram.sv
rtl/zc_tag_ram.sv
rtl/zc_counters.sv
rtl/zc_ring_node.sv
rtl/zc_fill.sv
rtl/zc_writeback.sv
rtl/zc_tags.sv
rtl/zc_bank_pair.sv
rtl/zc_read_xbar.sv
rtl/zc_request.sv
rtl/girvan_zc.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_32x46.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/zc_model.sv
tb/zc_memory.sv
tb/girvan_zc_tb.sv
tb/zc_peek.sv
