include = ["signoff/becrux_rvb.limits.toml", "signoff/power_sources.toml", "signoff/becrux_rvb.shared.toml"]
design = "design.json"

[files]
synth = "build/synth/becrux_rvb.v"
def = "build/flow/final/becrux_rvb.def"
gds = "build/flow/final/becrux_rvb.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
