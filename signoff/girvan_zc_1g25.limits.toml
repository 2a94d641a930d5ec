# Girvan-ZC 1.25 GHz speed grade, sign-off limits from the specification
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

# main clock 1.25 GHz, ring clock 200 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# west request, the same share of the period as at 1.125 GHz
[[timing.port]]
name = "req_*"
modes = ["func"]
input_pct = [0.0, 40.5]
output_pct = [0.0, 40.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# east read data
[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# north memory side
[[timing.port]]
name = "mem_*"
modes = ["func"]
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# south register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# signals on M1 to M7, power alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop per rail, macros at full load scaled to 1.25 GHz
[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_256x128 = 4.45
macro_mw.fakeram_32x46 = 1.12

# hits move four sectors a cycle
[[goal]]
figure = "bench_hit_sectors_per_kcycle"
min = 3960

# outline fixed at the RTL freeze: 311.58 x 157.41 um, about 2:1, 48% at the start of placement
[[goal]]
figure = "die_area_um2"
max = 49100
