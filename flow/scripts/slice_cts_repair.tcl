# Slice clock tree completion and timing repair

set block [ord::get_db_block]

# Hang the macro clock pins on the register tree
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
# Each macro buffer is fed from the nearest leaf buffer's input. In the tree of the builder's own gated branches,
# fed from there the macros ended up 25 ps behind the flops at the placement estimate, and were fed one level up;
# in the tree with the gates at its leaves, one level up put them 80 ps ahead of the flops.
cts_feed_macros $block $::cts_macro_clock_pins {^clknet_leaf_[0-9]+_clk(_regs)?$} 0
detailed_placement
global_connect

# Propagate the clock
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# Delay the early groups
# With the gates at the tree's leaves, the ungated groups start some 50 ps before the gated ones and take up to
# four rounds to come up to the target.
cts_delay_early_groups $block slice_cts 5

# Reorder the scan chains along the tree
source $::env(DJE_ROOT)/flow/scripts/scan_reorder.tcl
scan_reorder $block slice_cts

# Free the hold delay cells
# The platform bars every *xp* cell, the HB delay cells too. Hold repair needs them in the narrow channels in
# front of the macro pins.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair slew with margin
# Routed wires load the scan enable nets more than the placement estimate, and at 85 loads a net then broke the
# SE pins' 320 ps limit after routing.
source $::env(DJE_ROOT)/flow/scripts/mode_repair.tcl
mode_constraints $::env(DJE_SLICE_SDC) func
repair_design -slew_margin 20 -cap_margin 10

# Repair setup and hold in the sign-off modes, then legalize
mode_repair $::env(DJE_SLICE_SDC) slice_cts
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
