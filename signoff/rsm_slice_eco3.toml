include = ["signoff/rsm_slice.limits.toml", "signoff/rsm_slice.common.toml"]
design = "build/eco3/rsm_slice.json"

[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/rsm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/rsm_slice.shift.sdc"]

# The slot turn is wired in metal alone, into spare cells of the tag-clear slice. Pins, their order, the outline,
# every cell's place and the base layers stay exactly, and so does the clock tree but for the leaf that the used
# spare flop joins.
[frozen]
start = "build/rsm_slice_eco2/final.def"
keep = ["pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_*"]
reason = "the patch rewires spare cells of the base: their tie inputs are freed, their outputs driven, and the used spare flop joins a clock leaf and a scan chain"

# ECO TARGETS
# The reasons are in the run record of the metal-only ECO: no cell added, removed, moved or resized, the nets of
# the patch and the ones whose loads it takes, and timing at most 5 ps (setup) and 3 ps (hold) below the
# tag-clear slice, whose slack runs on the working build of release 2.1 read +32.16 ps and +1.35 ps. A hold goal
# never goes below sign-off's own bar of 0.
[[goal]]
figure = "cells_added"
max = 0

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
max = 120

[[goal]]
figure = "setup_slack_ns"
min = 0.02716

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[files]
synth = "build/rsm_slice_eco3/synth.v"
def = "build/rsm_slice_eco3/final.def"
gds = "build/rsm_slice_eco3/rsm_slice.gds"
