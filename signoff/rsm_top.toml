include = ["signoff/rsm_top.limits.toml", "signoff/rsm_top.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_top.shift.sdc"]

[[macro]]
name = "rsm_slice"
lef = "build/rsm_slice/rsm_slice.lef"
gds = "build/rsm_slice/rsm_slice.gds"
lib = { slow = "build/rsm_slice/rsm_slice.slow.lib", typical = "build/rsm_slice/rsm_slice.typical.lib", fast = "build/rsm_slice/rsm_slice.fast.lib" }

[files]
synth = "build/rsm_top/synth.v"
def = "build/rsm_top/final.def"
gds = "build/rsm_top/rsm_top.gds"
