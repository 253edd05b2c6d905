include = ["signoff/rsm_slice.limits.toml", "signoff/rsm_slice.common.toml"]
design = "build/eco2/rsm_slice.json"

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/rsm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/rsm_slice.shift.sdc"]

# The tag clear starts from the length-check slice's final layout. Outline, pins and their order stay exactly.
# Placement and the clock tree stay wherever the change leaves them alone.
[frozen]
start = "build/rsm_slice_eco/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco2_*"]
reason = "every cell that the tag clear adds is named behind eco2_: the clear queues' 148 registers and their ten leaf buffers join the clock tree, and their cones, repair buffers and fill take new places"

# ECO TARGETS
# The reasons are in the run record of the tag clear: 148 registers with the cones of 79 changed points, ten
# clock leaves and their repair, no frozen cell removed, moved or resized, the nets whose wires sign-off finds
# changed, and timing at most 10 ps (setup) and 5 ps (hold) below the length-check slice, whose slack runs on the
# working build of release 2.1 read +33.93 ps and +2.45 ps. A hold goal never goes below sign-off's own bar of 0.
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1800

[[goal]]
figure = "setup_slack_ns"
min = 0.02393

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[files]
synth = "build/rsm_slice_eco2/synth.v"
def = "build/rsm_slice_eco2/final.def"
gds = "build/rsm_slice_eco2/rsm_slice.gds"
