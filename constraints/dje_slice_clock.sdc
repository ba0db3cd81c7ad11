# Slice clock

# Create clk
if {$slice_mode eq "shift"} {
  set clk_period 10000.0
} else {
  # Take the period of the 960 MHz revision from its sign-off configuration
  set clk_period [expr {[info exists ::env(DJE_CLK_PERIOD)] ? $::env(DJE_CLK_PERIOD) : 1086.9}]
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Apply OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% because their Liberty has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
