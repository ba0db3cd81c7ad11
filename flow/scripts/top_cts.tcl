# Top clock tree setup

# Clone the clock gates whose registers spread widely
# A gate whose registers spread over the spine gets a deep branch of its own, and the tree builder then delays
# every other branch to match it: the value, word and dictionary gates drove some 270 flops each over up to 155 um
# and set the top's latency at about 550 ps at SS. Each such gate is split by halving its registers' box along the
# longer side until every part spans at most 50 um or holds at most 24 flops. Every part gets a copy of the gate
# at its centre, with the same clock, enable and test enable.
# DJE_TOP_GATE_SPAN, DJE_TOP_GATE_FLOPS and DJE_TOP_GATE_RULE change the limits and the rule (cts_clone_gates),
# and DJE_TOP_GATE_SIZE, where set, sizes every gate for that many flops a size (cts_size_gates).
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
