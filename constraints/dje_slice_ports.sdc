# Slice port budgets
#
# The top registers every slice interface at its spine. A slice input is launched by a top flop and crosses up to
# 350 um of spine, and a slice output is captured by a top flop after the same distance. At SS the top's side is
# about 60 ps of clock-to-output plus about 200 ps for 350 um of repeated M5 and M6 wire, or that wire and the
# setup time for an output. Each crossing gives 40% of the period (434.8 ps at 920 MHz) to the top, which leaves
# the slice 60% less the setup uncertainty for its own side. The slice registers its inputs and drives its outputs
# from flops next to the south edge, so its side needs well under 200 ps and the path fits one period with the
# spine wire. The early budget of an input is 1% of the period, which covers the fastest clock-to-output of a top
# flop at FF less the skew allowed between the top's and the slice's registers. The shares stay fixed when the
# period changes, and the scan chains get the same budgets because the top strings them like any interface.
set top_share 0.40
set early_share 0.01
set late_budget [expr {$top_share * $clk_period}]
set early_budget [expr {$early_share * $clk_period}]

# Sort the ports by interface
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set control_inputs [get_ports {scan_en test_mode}]
set data_inputs [get_ports -filter "direction == input && name != clk && name !~ scan_* && name != test_mode" *]
set data_outputs [get_ports -filter "direction == output && name !~ scan_*" *]

# Drive and load the ports like the spine's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Data interfaces
set_input_delay {*}$outside -max $late_budget $data_inputs
set_input_delay {*}$outside -min $early_budget $data_inputs
set_output_delay {*}$outside -max $late_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan chains
set_input_delay {*}$outside -max $late_budget $scan_inputs
set_input_delay {*}$outside -min $early_budget $scan_inputs
set_output_delay {*}$outside -max $late_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Test controls, static in func and shift but timed as top inputs where no case analysis holds them
set_input_delay {*}$outside -max $late_budget $control_inputs
set_input_delay {*}$outside -min $early_budget $control_inputs
