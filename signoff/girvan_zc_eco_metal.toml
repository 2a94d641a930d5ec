include = ["signoff/girvan_zc.limits.toml", "signoff/girvan_zc.sources.toml", "signoff/girvan_zc.common.toml"]
# the same patched sources as girvan_zc_eco, built from the base's spare cells by metal alone
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/girvan_zc.v"
def = "build/flow/eco_metal_final/girvan_zc.def"
gds = "build/flow/eco_metal_final/girvan_zc.gds"

# no cell of the base is added, removed, moved or resized, fill included
[frozen]
start = "build/flow/final/girvan_zc.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]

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
