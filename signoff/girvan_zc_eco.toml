include = ["signoff/girvan_zc.limits.toml", "signoff/girvan_zc.sources.toml", "signoff/girvan_zc.common.toml"]
# the revision's design.json names the patched copy that make eco-src builds
design = "build/eco/src/design.json"

# the changed layout, and the patched sources synthesized alone
[files]
synth = "build/eco/synth/girvan_zc.v"
def = "build/flow/eco_final/girvan_zc.def"
gds = "build/flow/eco_final/girvan_zc.gds"

# the change adds cells beside the arbiters and moves no cell of the base, whose fill the placement
# check leaves out
[frozen]
start = "build/flow/final/girvan_zc.def"
keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["g_pair*.u_pair.merge_refusals*"]
reason = "the eight refusal count flops of the change are new sinks of the clock leaves that already clock their pairs' arbiters"

[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 500

# the modes, with the base's period and port budgets
[[mode]]
name = "func"
sdc = ["constraints/girvan_zc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/girvan_zc_shift.sdc"]
