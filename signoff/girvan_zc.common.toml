patience = 3

[power]
workload = "test=workload"
from_ns = "workload_hit_from_ns"
to_ns = "workload_miss_to_ns"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[timing.port]]
name = "ring_node_id*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4


[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync.first_stage", "u_rst_sync.second_stage"]
reason = "rst_n asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.first_stage", "u_ring_rst_sync.second_stage"]
reason = "ring_rst_n asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "in shift test_mode passes the reset ports straight to the registers, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.snapshot_ack", "u_ring_node.counter_enable", "u_ring_node.snapshot_request"]
reason = "levels that change at most once per handshake: counter enables, snapshot request toggle and its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot_data"]
reason = "snapshot registers are read in the ring domain only while the synchronized acknowledge equals the request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_clear"]
reason = "the clear bit is held stable while the snapshot request is open and is used only on the synchronized request edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"
