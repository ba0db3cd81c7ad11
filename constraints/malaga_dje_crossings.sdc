# Clock crossings and asynchronous inputs

# Bound the control and snapshot crossing between clk and hclk
# The request and acknowledge pass two-flop synchronizers, and the data that rides with them is held stable while
# the request is up. The data is used no earlier than one clk period after the synchronized request, so every
# crossing path must arrive within one clk period (the faster clock), without the clock latencies. The CLK_RESET
# status bit, which the reset synchronizer launches into its own hclk synchronizer, takes the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]

# Drop hold between the two clocks because they are asynchronous and the bound above covers the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Bound rst_n, which is asynchronous
# It asserts the reset synchronizer asynchronously and, through the bypass in test mode, reaches every clk register
# and the CLK_RESET synchronizer directly. One clk period bounds its spread across the die. Hold and removal are not
# checked because no clock launches it.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
