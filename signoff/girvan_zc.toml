include = ["signoff/girvan_zc.limits.toml", "signoff/girvan_zc.sources.toml", "signoff/girvan_zc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/girvan_zc.v"
def = "build/flow/final/girvan_zc.def"
gds = "build/flow/final/girvan_zc.gds"

# the modes, with the base's period and port budgets
[[mode]]
name = "func"
sdc = ["constraints/girvan_zc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/girvan_zc_shift.sdc"]
