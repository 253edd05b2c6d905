# Reassembler top: spine logic and SRAMs under four slices.
kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000

[timing]
max_delay_ns = 0.96            # reset inputs into their synchronisers

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.96               # 1.04 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.92               # 521 MHz, phase-aligned with clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.432]
output_ns = [0.0, 0.432]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cmp_*"]
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["re_*"]
modes = ["func"]
input_pct = [0, 65]            # 624 ps: the reliability engine keeps two thirds of the cycle
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 50]            # of axi_clk
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% limit; each slice has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_desc_per_kcycle"     # FIGURE desc_per_kcycle, from the sustained workload
min = 999

[[goal]]
figure = "bench_ack_latency_cycles"  # FIGURE ack_latency_cycles, from the directed latency run
max = 11

[[goal]]
figure = "die_area_um2"              # four slices, 10 um channels and the spine: 356.94 x 249.75 um
max = 89146
