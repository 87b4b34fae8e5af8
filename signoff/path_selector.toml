include = ["signoff/path_selector.limits.toml", "signoff/path_selector.common.toml"]
design = "design.json"

[vars]
synth = "build/synth"
flow = "build/flow"

[files]
synth = "$synth/path_selector.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"
