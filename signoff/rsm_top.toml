include = "signoff/rsm_top.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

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

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the two-flop synchroniser of its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan shift uses the same reset synchronisers, which are not on the chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[files]
synth = "build/rsm_top/synth.v"
def = "build/rsm_top/final.def"
gds = "build/rsm_top/rsm_top.gds"
