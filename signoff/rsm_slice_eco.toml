include = ["signoff/rsm_slice.limits.toml", "signoff/rsm_slice.common.toml"]
design = "build/eco/rsm_slice.json"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/rsm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/rsm_slice.shift.sdc"]

# The ECO starts from the signed-off slice. Outline, pins and their order stay exactly. Placement and the
# clock tree stay wherever the change leaves them alone.
[frozen]
start = "build/rsm_slice/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the length check adds registers on the clock tree and replaces the cones of the changed registers"

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2500

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[files]
synth = "build/rsm_slice_eco/synth.v"
def = "build/rsm_slice_eco/final.def"
gds = "build/rsm_slice_eco/rsm_slice.gds"
