# Reassembler slice: one hardened partition, placed four times at the top.
kind = "block"
kit = "asap7"
cells = 46000                  # ceiling: twice the slice estimate of 23,000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.96               # 1.04 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% limit; the top has 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[[goal]]
figure = "die_area_um2"        # outline frozen at RTL freeze: 78.30 x 194.13 um for 53% utilisation
max = 15201
