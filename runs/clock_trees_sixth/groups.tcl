# Clock groups at global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DJE_EXP_ODB) $::env(DJE_EXP_SDC)
source /opt/signoff/sdc.tcl
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
source $::env(DJE_EXP)/group_measure.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(DJE_EXP_OUT)
file mkdir [file dirname $out]

# Run the experiment's steps on the loaded database
if {[info exists ::env(DJE_EXP_STEPS)]} {
  foreach step $::env(DJE_EXP_STEPS) {
    puts "groups: step $step from [clock format [clock seconds] -format %T]"
    source $::env(DJE_EXP)/$step
  }
}

# Time the groups on the placement estimate, clock wires on the tree's layers
set_wire_rc -clock -layers $::env(DJE_CLOCK_LAYERS)
estimate_parasitics -placement
sta::worst_slack_cmd max
set groups [cts_sink_groups $block]
puts "groups: [dict size $groups] groups, [llength [concat {*}[dict values $groups]]] sinks"
set estimate [measure_groups $groups]
set estimate_slices [measure_slice_pins $block]
set tree_nets [clock_tree_nets $block]
set estimate_nets [measure_nets $block $tree_nets]
puts "groups: [llength $tree_nets] nets in clk's tree"
puts "groups: estimate timed"

# Time them on the global route, or on the routed wires' extraction
set second [expr {[info exists ::env(DJE_EXP_SECOND)] ? $::env(DJE_EXP_SECOND) : "grt"}]
if {$second eq "grt"} {
  estimate_parasitics -global_routing
} elseif {$second eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out.spef
  }
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $second
  }
}
set routed [measure_groups $groups]
set routed_slices [measure_slice_pins $block]
set routed_nets [measure_nets $block $tree_nets]
puts "groups: $second timed"

# Read the tree nets' wire by layer
set wire_nets {}
foreach entry $tree_nets {
  lappend wire_nets [string map {[ \\[ ] \\]} [lindex $entry 0]]
}
report_wire_length -net $wire_nets [expr {$second eq "grt" ? "-global_route" : "-detailed_route"}] -verbose -file $out.wire.csv
write_net_table $block $tree_nets $estimate_nets $routed_nets $out

write_group_tables $block $groups $estimate $routed $estimate_slices $routed_slices $out
puts "groups: wrote $out.groups.tsv, $out.sinks.tsv, $out.slices.tsv"

# Time the sign-off modes on the global route, as the flow's repair does
source $::env(DJE_ROOT)/flow/scripts/mode_repair.tcl
set ::mode_parasitics -global_routing
if {$second ne "grt"} {
  # Keep the extracted wires: mode_constraints would estimate them again
  proc estimate_parasitics {args} {}
}
mode_constraints $::env(DJE_TOP_SDC) shift
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
mode_constraints $::env(DJE_TOP_SDC) func
set handle [open $out.slack.txt w]
foreach {label value} [list "func setup" [sta::worst_slack_cmd max] "func hold" [sta::worst_slack_cmd min]] {
  puts $handle [format "%-12s %7.1f ps" $label [sta::time_sta_ui $value]]
}
puts $handle [format "%-12s %7.1f ps" "shift hold" $shift_hold]
puts $handle [format "%-12s %7.1f ps" "func tns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
puts "groups: slacks written to $out.slack.txt"
