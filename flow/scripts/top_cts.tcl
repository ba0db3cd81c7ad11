# Top clock tree setup

# Clone the clock gates whose registers spread widely
# A gate whose registers spread over the spine gets a deep branch of its own, and the tree builder then delays
# every other branch to match it: the value, word and dictionary gates drove some 270 flops each over up to 155 um
# and set the top's latency at about 550 ps at SS. Each gate is split by halving its registers' box along the
# longer side (cts_clone_gates), and every part gets a copy of the gate at its centre, with the same clock, enable
# and test enable. The config sets the limits and the rule (DJE_TOP_GATE_SPAN, DJE_TOP_GATE_FLOPS,
# DJE_TOP_GATE_RULE): parts of at most 16 flops within 15 um, so that each copy drives its flops without a tree
# below it, sized for them (DJE_TOP_GATE_SIZE, cts_size_gates). Unset, a part spans at most 50 um or holds at
# most 24 flops, and the tree builder gives each gate a tree of its own, as in release 1.0.
set block [ord::get_db_block]
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
proc top_cts_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
cts_clone_gates $block top_cts [top_cts_setting DJE_TOP_GATE_SPAN 50.0] [top_cts_setting DJE_TOP_GATE_FLOPS 24] \
  [top_cts_setting DJE_TOP_GATE_RULE either]
if {[top_cts_setting DJE_TOP_GATE_SIZE ""] ne ""} {
  cts_size_gates $block top_cts $::env(DJE_TOP_GATE_SIZE)
}
detailed_placement
global_connect

# Set up the tree as at every level
source $::env(DJE_ROOT)/flow/scripts/cts_setup.tcl
