# Malaga-DJE top level, specification limits

kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# 3% per rail in all, shared as 1% inside a slice and 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
mode = "func"
# the top's own macros; each slice counts at its own run's power, which holds its 256x128 and 64x64 macros
macro_mw = { fakeram7_256x256 = 3.0 }

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0869
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# external delays as shares of each interface's clock period
[[timing.port]]
name = "s_axis_probe_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "m_axis_result_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_axis_dict_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# throughput and latency from the workload run of the testbench
[[goal]]
figure = "bench_spread_hits_per_cycle"
min = 4.0

[[goal]]
figure = "bench_misses_per_cycle"
min = 1.0

[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# outline at RTL freeze: four slices at 52% starting utilization in a row over the spine, 446.688 x 235.170 um
[[goal]]
figure = "die_area_um2"
max = 105050
