include = ["signoff/girvan_zc_1g25.limits.toml", "signoff/girvan_zc.sources.toml", "signoff/girvan_zc.common.toml"]
# the grade's design.json is the project's with the main clock at 0.8 ns, so that the bench runs at 800 ps
design = "build/1g25/design.json"

# the grade's layout, and the same RTL synthesized for 800 ps
[files]
synth = "build/1g25/synth/girvan_zc.v"
def = "build/flow/1g25_final/girvan_zc.def"
gds = "build/flow/1g25_final/girvan_zc.gds"

# the period and port budgets of both modes come from the grade's entry in the constraints' table
[[mode]]
name = "func"
sdc = ["constraints/girvan_zc_func.sdc"]
vars = { ZC_CONFIG = "1g25" }

[[mode]]
name = "shift"
sdc = ["constraints/girvan_zc_shift.sdc"]
vars = { ZC_CONFIG = "1g25" }

# the parent's floorplan takes either grade, so the grade keeps the footprint of the 1.125 GHz base
[frozen]
start = "build/flow/final/girvan_zc.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.25 GHz grade is laid out anew from the same RTL, inside the base's outline and with the base's pins"
