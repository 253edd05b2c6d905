related_clocks = [["clk", "axi_clk"]]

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk flops to axi_clk flops"

[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp", "cmp_data[66]", "cmp_data[67]", "cmp_data[68]", "cmp_data[69]", "cmp_data[70]", "cmp_data[71]", "cmp_data[72]", "cmp_data[73]", "cmp_data[74]", "cmp_data[75]", "cmp_data[76]", "cmp_data[77]", "cmp_data[78]", "cmp_data[79]", "cmp_data[80]", "cmp_data[81]", "cmp_data[82]", "cmp_data[83]", "cmp_data[84]", "cmp_data[85]", "cmp_data[86]", "cmp_data[87]", "cmp_data[88]", "cmp_data[89]", "cmp_data[90]", "cmp_data[91]", "cmp_data[92]", "cmp_data[93]", "cmp_data[94]", "cmp_data[95]"]
reason = "every AXI response is OKAY, and bits 95 to 66 of a completion are reserved and zero"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are word-addressed, so the byte address bits are ignored"
