# Slice clock tree setup

# Clone the clock gates, so that each copy drives its flops without a tree below it
# Built by the tree builder, every one of the slice's 93 gates had a tree of its own below it, one or two BUFx12
# levels even for 8 flops, and the builder then put up to five delay buffers (some 25 ps each) on the ungated
# branch to match: 290 ps from the slice's pin, and 33 to 40 ps of late spread once routed. Here each gate is
# split until every part spans at most DJE_SLICE_GATE_SPAN um (12 unless given) and holds at most
# DJE_SLICE_GATE_FLOPS flops (16 unless given), each copy is sized for its flops, and only clk gets a tree
# (CTS_ARGS names it), with the gates' clock pins among its sinks.
set block [ord::get_db_block]
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
set gate_span [expr {[info exists ::env(DJE_SLICE_GATE_SPAN)] ? $::env(DJE_SLICE_GATE_SPAN) : 12.0}]
set gate_flops [expr {[info exists ::env(DJE_SLICE_GATE_FLOPS)] ? $::env(DJE_SLICE_GATE_FLOPS) : 16}]
cts_clone_gates $block slice_cts $gate_span $gate_flops both
# Give every four flops a size step, because an ICGx1 with six flops reached 61 ps of clock slew at TT once
# routed, against sign-off's 60 ps, and one with five 58.8 ps (runs/slice_gate_size.rst)
cts_size_gates $block slice_cts 4
detailed_placement
global_connect

# Set up the tree as at every level
source $::env(DJE_ROOT)/flow/scripts/cts_setup.tcl
