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
except = ["eco_*"]
reason = "every cell that the length check adds is named behind eco_: its 49 registers join the clock tree, and their cones, repair buffers and fill take new places"

# ECO TARGETS
# The reasons are in the ECO's run record: the cones of four changed points and 49 registers with their
# repair, no frozen cell moved or resized, and timing at most 10 ps (setup) and 5 ps (hold) below the frozen
# slice, whose slack runs on the working build of release 2.1 read +34.73 ps and +1.12 ps. A hold goal never
# goes below sign-off's own bar of 0.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 700

[[goal]]
figure = "setup_slack_ns"
min = 0.02473

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[files]
synth = "build/rsm_slice_eco/synth.v"
def = "build/rsm_slice_eco/final.def"
gds = "build/rsm_slice_eco/rsm_slice.gds"
