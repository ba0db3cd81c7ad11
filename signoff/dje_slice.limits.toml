# Malaga-DJE translation slice, specification limits

kind = "block"
kit = "asap7"

# twice the planned 21,000 cells a slice
cells = 42000

[limits]
# the slice's share of the 3% static drop per rail
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
mode = "func"
macro_mw = { fakeram_256x128 = 2.0, fakeregfile_64x64 = 1.0 }

# functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0869
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 52% starting utilization, 86.400 x 104.760 um
[[goal]]
figure = "die_area_um2"
max = 9052
