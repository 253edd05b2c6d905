include = "signoff/rsm_slice.limits.toml"
design = "designs/rsm_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/rsm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsm_slice.shift.sdc"]

# First budget of the slice ports: 40% of the period outside the slice, each way. It is replaced by the
# top's placed paths to the worst of the four instances once they exist.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

[files]
synth = "build/rsm_slice/synth.v"
def = "build/rsm_slice/final.def"
gds = "build/rsm_slice/rsm_slice.gds"
