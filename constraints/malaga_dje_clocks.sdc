# Top-level clocks

# Create clk and hclk
if {$top_mode eq "shift"} {
  set clk_period 10000.0
  set hclk_period 10000.0
} else {
  # Take the period of the 960 MHz revision from its sign-off configuration
  set clk_period [expr {[info exists ::env(DJE_CLK_PERIOD)] ? $::env(DJE_CLK_PERIOD) : 1086.9}]
  set hclk_period 2500.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Apply OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the lookup macros by 10% because their Liberty has a typical view only
# The slice views are written at SS, TT and FF, so the slices keep the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
