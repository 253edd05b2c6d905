include = ["signoff/rsm_slice.limits.toml", "signoff/rsm_slice.common.toml"]
design = "designs/rsm_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/rsm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_slice.shift.sdc"]

[files]
synth = "build/rsm_slice/synth.v"
def = "build/rsm_slice/final.def"
gds = "build/rsm_slice/rsm_slice.gds"
