# Route the tree's upper nets again on the clock layers

# The global router left some clock nets that drive only buffers on M4 and M5 (clknet_3_0_0_clk: 160 of 205 um
# after the repairs' incremental routing), while the tree was balanced with M6 and M7 for them. Each such net is
# routed again in an incremental pass.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(DJE_ROOT)/flow/scripts/top_grt_layers.tcl

# Read the global route from the database
estimate_parasitics -global_routing
set block [ord::get_db_block]

# Report the top's sinks before the change
proc sink_summary {label} {
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {driver pins} [cts_sink_groups [ord::get_db_block]] {
    foreach pin $pins { lappend arrivals [cts_late_arrival $pin] }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "clock_layers: %s, late arrivals %.1f, median %.1f, 98%% %.1f, max %.1f ps" $label \
    [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals [expr {$count * 98 / 100}]] \
    [lindex $arrivals end]]
}
sink_summary "before"
set clock_layer [$block getMinLayerForClock]
set gcell [ord::microns_to_dbu 0.57]

# Wire of a net's guides below the clock layers, in um
proc low_wire {net clock_layer gcell} {
  set length 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] >= $clock_layer} continue
    set box [$guide getBox]
    set span [expr {max([$box dx], [$box dy]) - $gcell}]
    if {$span > 0} { incr length $span }
  }
  return [ord::dbu_to_microns $length]
}

# Find the clock nets that drive only buffers and run below the clock layers
set threshold [expr {[info exists ::env(DJE_EXP_LOW_WIRE)] ? $::env(DJE_EXP_LOW_WIRE) : 5.0}]
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set upper 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set upper 0
      break
    }
  }
  if {!$upper} continue
  set low [low_wire $net $clock_layer $gcell]
  if {$low >= $threshold} {
    lappend rerouted $net
    puts [format "clock_layers: %s has %.1f um below the clock layers" [$net getName] $low]
  }
}
puts "clock_layers: [llength $rerouted] nets to route again"

# Route them again in an incremental pass
# The signal range is left as it is: narrowed to M6 and M7, the pass also took the signal nets of the cells that
# legalisation moved there and stopped on congestion (GRT-0232).
global_route -start_incremental
# Each driver moves by one routing cell (0.57 um), because the router routes again only a net whose pins change
# their cell: a pin taken off and put back, a driver swapped to its SLVT twin and back, or a move by one site
# routed nothing.
foreach net $rerouted {
  set inst [[$net getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $gcell}] $y
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Report what is left below the clock layers
set left 0.0
foreach net $rerouted {
  set low [low_wire $net $clock_layer $gcell]
  set left [expr {$left + $low}]
  if {$low >= $threshold} {
    puts [format "clock_layers: %s still has %.1f um below the clock layers" [$net getName] $low]
  }
}
puts [format "clock_layers: %.1f um left below the clock layers on the rerouted nets" $left]
sink_summary "clock nets on the clock layers"
if {[info exists ::env(DJE_EXP_WRITE)]} {
  write_db $::env(DJE_EXP_WRITE)
}
