include = ["signoff/girvan_zc.limits.toml", "signoff/girvan_zc.sources.toml", "signoff/girvan_zc.common.toml"]
design = "design.json"

[files]
synth = "build/synth/girvan_zc.v"
def = "build/flow/final/girvan_zc.def"
gds = "build/flow/final/girvan_zc.gds"
