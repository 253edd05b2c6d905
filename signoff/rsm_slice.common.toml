# Slice port budgets from the routed top: the worst of the four instances and of two routed tops, with 48 ps added to each maximum
# and 16 ps taken from each minimum. The first entry of each mode is the loosest of the groups, and each group
# then tightens it to its own budget.

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.061, 0.334]
output_ns = [0.050, 0.299]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.020, 0.334]

[[timing.port]]
name = ["ack_*"]
modes = ["func"]
input_ns = [0.061, 0.506]
output_ns = [-0.021, 0.513]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.004, 0.638]
output_ns = [0.006, 0.299]

[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_ns = [0.035, 0.631]
output_ns = [0.003, 0.552]

[[timing.port]]
name = ["cfg_*", "err_status"]
modes = ["func"]
input_ns = [0.029, 0.493]
output_ns = [0.002, 0.645]

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.030, 0.387]
output_ns = [-0.006, 0.574]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.016, 0.659]
output_ns = [0.050, 0.471]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.061, 0.334]
output_ns = [0.050, 0.299]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.020, 0.334]

[[timing.port]]
name = ["ack_*"]
modes = ["shift"]
input_ns = [0.061, 0.506]
output_ns = [-0.021, 0.513]

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.004, 0.638]
output_ns = [0.006, 0.299]

[[timing.port]]
name = ["tok_*"]
modes = ["shift"]
input_ns = [0.035, 0.631]
output_ns = [0.003, 0.552]

[[timing.port]]
name = ["cfg_*", "err_status"]
modes = ["shift"]
input_ns = [0.029, 0.493]
output_ns = [0.002, 0.645]

[[timing.port]]
name = ["cmp_*"]
modes = ["shift"]
input_ns = [0.030, 0.387]
output_ns = [-0.006, 0.574]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.016, 5.179]
output_ns = [0.050, 0.471]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The slice is tested inside the top's testbench, whose acknowledge state needs this model.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "only bit 0 of a slice register write is used (the write-one-to-clear of ERR_STATUS); the other bits of the bus are read by no register"
