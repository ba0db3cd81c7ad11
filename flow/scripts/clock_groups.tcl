# Clock groups on the placement estimate and on the routed extraction

# For each group of clock sinks (the cells that drive flops or a macro's clock pin directly, cts_sink_groups), the
# mean late arrival at SS on the placement estimate of the clock wires (on the level's DJE_CLOCK_LAYERS, as the
# tree stage takes them) and on the routed database's extraction (DJE_REPORT_SPEF). It writes a table of the
# groups (DJE_REPORT.tsv) and a summary (DJE_REPORT.txt): the spread of every sink on each, and the routed arrival
# less the estimate over the groups. A group that either side leaves untimed stops the script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DJE_REPORT_ODB) $::env(DJE_REPORT_SDC)
source /opt/signoff/sdc.tcl
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Mean late arrival of each group, and every sink's, at SS
proc group_arrivals {block} {
  sta::worst_slack_cmd max
  set means {}
  set sinks {}
  dict for {driver pins} [cts_sink_groups $block] {
    set sum 0.0
    foreach pin $pins {
      set arrival [cts_late_arrival $pin]
      if {$arrival eq ""} {
        error "clock_groups: no late arrival of clk at $pin"
      }
      lappend sinks $arrival
      set sum [expr {$sum + $arrival}]
    }
    dict set means $driver [list [expr {$sum / [llength $pins]}] [llength $pins]]
  }
  return [list $means [lsort -real $sinks]]
}

proc spread_line {label sinks} {
  set count [llength $sinks]
  return [format "%-10s %5d sinks  min %6.1f  2%% %6.1f  median %6.1f  98%% %6.1f  max %6.1f  spread %5.1f ps" \
    $label $count [lindex $sinks 0] [lindex $sinks [expr {$count * 2 / 100}]] [lindex $sinks [expr {$count / 2}]] \
    [lindex $sinks [expr {$count * 98 / 100}]] [lindex $sinks end] [expr {[lindex $sinks end] - [lindex $sinks 0]}]]
}

# The estimate, on the clock layers' resistance and capacitance by direction
if {[llength $::env(DJE_CLOCK_LAYERS)] == 1} {
  set_wire_rc -clock -layer $::env(DJE_CLOCK_LAYERS)
} else {
  set_wire_rc -clock -layers $::env(DJE_CLOCK_LAYERS)
}
estimate_parasitics -placement
lassign [group_arrivals $block] estimate estimate_sinks

# The routed extraction, read for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(DJE_REPORT_SPEF)
}
lassign [group_arrivals $block] routed routed_sinks
if {[lsort [dict keys $estimate]] ne [lsort [dict keys $routed]]} {
  error "clock_groups: the estimate and the extraction find different groups"
}

# Table and summary
set table [open $::env(DJE_REPORT).tsv w]
puts $table "group\tsinks\testimate_ps\trouted_ps\tdifference_ps"
set differences {}
dict for {driver entry} $estimate {
  lassign $entry mean count
  set routed_mean [lindex [dict get $routed $driver] 0]
  set difference [expr {$routed_mean - $mean}]
  lappend differences $difference
  puts $table [format "%s\t%d\t%.2f\t%.2f\t%+.2f" $driver $count $mean $routed_mean $difference]
}
close $table
set count [llength $differences]
set average [expr {[tcl::mathop::+ {*}$differences] / $count}]
set deviation 0.0
foreach difference $differences {
  set deviation [expr {$deviation + ($difference - $average) ** 2}]
}
set deviation [expr {sqrt($deviation / $count)}]
set within 0
foreach difference $differences {
  if {abs($difference - $average) <= 5.0} { incr within }
}
set summary [open $::env(DJE_REPORT).txt w]
puts $summary "Clock groups of $::env(DJE_REPORT_ODB), late arrivals of clk at SS"
puts $summary "estimate on $::env(DJE_CLOCK_LAYERS), extraction [file tail $::env(DJE_REPORT_SPEF)]"
puts $summary [spread_line estimate $estimate_sinks]
puts $summary [spread_line routed $routed_sinks]
puts $summary [format "groups %d: routed less estimate %+.1f ps on average, %.1f ps standard deviation, %+.1f to %+.1f ps; %d within 5 ps of the average" \
  $count $average $deviation [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $within]
close $summary
puts "clock_groups: wrote $::env(DJE_REPORT).txt and $::env(DJE_REPORT).tsv"
