# Slice clock tree completion and timing repair

set block [ord::get_db_block]

# Hang the macro clock pins on the register tree
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
cts_feed_macros $block $::cts_macro_clock_pins {^clknet_leaf_[0-9]+_clk_regs$}
detailed_placement
global_connect

# Propagate the clock
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# Delay the early groups
cts_delay_early_groups $block slice_cts

# Reorder the scan chains along the tree
source $::env(DJE_ROOT)/flow/scripts/scan_reorder.tcl
scan_reorder $block slice_cts

# Time against the built tree
# Sourcing the constraints again moves the port budgets to the mean arrival of the tree.
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(DJE_ROOT)
source $::env(DJE_SLICE_SDC)
cd $flow_directory
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Free the hold delay cells
# The platform bars every *xp* cell, the HB delay cells too. Hold repair needs them in the narrow channels in
# front of the macro pins.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair slew with margin
# Routed wires load the scan enable nets more than the placement estimate, and at 85 loads a net then broke the
# SE pins' 320 ps limit after routing.
repair_design -slew_margin 20 -cap_margin 10

# Repair setup and hold, then legalize
repair_timing_helper
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
