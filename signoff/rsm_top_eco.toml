include = ["signoff/rsm_top.limits.toml", "signoff/rsm_top.common.toml"]
design = "build/eco/design.json"

[[mode]]
name = "func"
sdc = ["build/eco/src/constraints/rsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/src/constraints/rsm_top.shift.sdc"]

# All four instances take the ECO slice, whose own run must pass first.
[[macro]]
name = "rsm_slice"
lef = "build/rsm_slice_eco/rsm_slice.lef"
gds = "build/rsm_slice_eco/rsm_slice.gds"
lib = { slow = "build/rsm_slice_eco/rsm_slice.slow.lib", typical = "build/rsm_slice_eco/rsm_slice.typical.lib", fast = "build/rsm_slice_eco/rsm_slice.fast.lib" }
report = "build/signoff/rsm_slice_eco/report.json"

# The top's own layout is the frozen one, cell for cell and wire for wire. The start is the frozen top's routed
# database, written as DEF since the command's reader takes DEF and not the router's database. The frozen top's
# final layout is that database with the rows filled; the ECO top takes it unchanged, so the fill cells are the
# only difference, and they are listed.
[frozen]
start = "build/rsm_top/8_route.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "the ECO changes only the inside of the slice, whose outline and pins stay as they were; the fill cells are the frozen top's finish stage, which runs after the routed database is written"

# ECO TARGETS
# The top's own layout does not change: no cell is added, removed, resized or moved and no net is rerouted, and
# make check-eco-top holds its DEF, netlist and SPEF equal to the frozen top's. Its slack on the ECO slice's
# views stays within 5 ps of the frozen top's, whose slack run on the working build of release 2.2 read
# +87.80 ps (setup) and +4.00 ps (hold). A hold goal never goes below sign-off's own bar of 0.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.0828

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[files]
synth = "build/rsm_top/synth.v"
def = "build/rsm_top_eco/final.def"
gds = "build/rsm_top_eco/rsm_top.gds"
