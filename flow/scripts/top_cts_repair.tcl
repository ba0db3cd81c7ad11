# Top clock tree completion and timing repair

set block [ord::get_db_block]
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl

# Sort the detached clock pins into lookup macros and slices
set sram_pins {}
set slice_pins {}
foreach pin $::cts_macro_clock_pins {
  lassign $pin name terminal
  if {[[[$block findInst $name] getMaster] getName] eq "dje_slice"} {
    lappend slice_pins $pin
  } else {
    lappend sram_pins $pin
  }
}
if {[llength $slice_pins] != 4 || [llength $sram_pins] != 5} {
  utl::error FLW 941 "top_cts: found [llength $slice_pins] slice and [llength $sram_pins] macro clock pins"
}

# Hang the lookup macros on the register tree
cts_feed_macros $block $sram_pins {^clknet_leaf_[0-9]+_clk$}

# Place a clock buffer of the trunk and give it its own output net
proc trunk_buffer {block name input_net x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_trunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Find the slice clock pins from west to east
set pin_places {}
foreach pin $slice_pins {
  lassign $pin name terminal
  set box [[[$block findInst $name] findITerm $terminal] getBBox]
  lappend pin_places [list [$box xCenter] [$box yMin] $name $terminal]
}
set pin_places [lsort -integer -index 0 $pin_places]

# Find the band between the lookup macros and the slices
set macro_top 0
foreach pin $sram_pins {
  set box [[$block findInst [lindex $pin 0]] getBBox]
  set macro_top [expr {max($macro_top, [$box yMax])}]
}
set slice_bottom [lindex $pin_places 0 1]
set band_y [expr {($macro_top + $slice_bottom) / 2}]

# Build the slice trunk
# A BUFx12 at the clk pin drives the spine up to the band above the lookup macros, where a repeater turns it east
# to the point between the middle slices. There it splits into a west and an east branch, each ending in a BUFx12
# halfway between the clock pins of its two slices, so that the four slice pins see equal wire.
set port_box [[$block findBTerm clk] getBBox]
set port_x [$port_box xCenter]
set port_net [[$block findBTerm clk] getNet]
set register_loads [$port_net getITerms]
set west_x [expr {([lindex $pin_places 0 0] + [lindex $pin_places 1 0]) / 2}]
set east_x [expr {([lindex $pin_places 2 0] + [lindex $pin_places 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set root_net [trunk_buffer $block root $port_net $port_x [$port_box yMax]]
set turn_net [trunk_buffer $block turn $root_net $port_x $band_y]
set centre_net [trunk_buffer $block centre $turn_net $centre_x $band_y]
set west_net [trunk_buffer $block west $centre_net $west_x $band_y]
set east_net [trunk_buffer $block east $centre_net $east_x $band_y]
foreach place $pin_places branch [list $west_net $west_net $east_net $east_net] {
  lassign $place x y name terminal
  [[$block findInst $name] findITerm $terminal] connect $branch
  puts "top_cts: $name/$terminal on [$branch getName]"
}

# Put the register tree behind a buffer of its own at the clk pin
# The balancing below lengthens this stage, so that the top's registers wait for the slices' flops.
set register_net [trunk_buffer $block registers $port_net $port_x [$port_box yMax]]
foreach iterm $register_loads {
  $iterm connect $register_net
}
detailed_placement
global_connect

# Propagate the clocks
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# Delay the early groups
# The top's tree spreads by about 200 ps at SS, mostly because the clock gates' branches are balanced against the
# ungated flops only coarsely, so a group may take up to twelve buffers a round. The target is the 98th percentile
# of the sinks, because skew, not insertion delay, is the binding limit: with the 90th the latest tenth of the
# sinks stayed up to 50 ps behind the rest. The cells go next to each group's sinks, and each is counted as
# 30 ps, so that the groups come up from below. In front of the drivers they delayed the branches below a clock
# gate twice, and counted as 15 or 20 ps they overshot the target by up to 120 ps.
set balance_target [cts_delay_early_groups $block top_cts 8 12 98 sinks 30.0]
cts_trim_late_groups $block top_cts $balance_target

# Read the slice's clock latency from its slow view
# The view gives the earliest and latest arrival at the slice's flops from its clk pin. The midpoint is taken as
# the slice's mean latency.
set slice_view [open $::env(SLICE_LIB_SS)]
set text [read $slice_view]
close $slice_view
if {![regexp {pin\("?clk"?\)\s*\{.*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> slice_early] ||
    ![regexp {pin\("?clk"?\)\s*\{.*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
      $text -> slice_late]} {
  utl::error FLW 942 "top_cts: no clock tree latency for clk in $::env(SLICE_LIB_SS)"
}
set slice_latency [expr {($slice_early + $slice_late) / 2.0}]
puts [format "top_cts: slice latency %.1f to %.1f ps, mean taken as %.1f ps" $slice_early $slice_late $slice_latency]

# Mean late arrival at the top's own sinks and at the slices' flops
proc top_arrivals {block slice_pins slice_latency} {
  set sum 0.0
  set count 0
  dict for {driver pins} [cts_sink_groups $block] {
    foreach pin $pins {
      set sum [expr {$sum + [cts_late_arrival $pin]}]
      incr count
    }
  }
  set slice_sum 0.0
  foreach pin $slice_pins {
    set slice_sum [expr {$slice_sum + [cts_late_arrival [join $pin /]] + $slice_latency}]
  }
  return [list [expr {$sum / $count}] [expr {$slice_sum / [llength $slice_pins]}]]
}

# Balance the top's registers against the slices' flops
# Each round adds one BUFx4 to the register tree's first stage, or to the trunk's when the slices come first, until
# the two means lie within half a buffer's delay (13 ps) or the later side changes.
set delay_index 0
set last_sign 0
for {set round 0} {$round < 40} {incr round} {
  sta::worst_slack_cmd max
  lassign [top_arrivals $block $slice_pins $slice_latency] top_mean slice_mean
  set difference [expr {$slice_mean - $top_mean}]
  puts [format "top_cts: round %d, top sinks %.1f ps, slice flops %.1f ps, difference %.1f ps" \
    $round $top_mean $slice_mean $difference]
  set sign [expr {$difference > 0 ? 1 : -1}]
  if {abs($difference) < 13.0 || $sign == -$last_sign} break
  set last_sign $sign
  set stage [expr {$difference > 0 ? "clkbuf_trunk_registers" : "clkbuf_trunk_root"}]
  set input_pin [get_pins $stage/A]
  insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] \
    -net [get_nets -of_objects $input_pin] -load_pins $input_pin \
    -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns [$port_box yMax]]] \
    -buffer_name clkbuf_delay_$delay_index -net_name clknet_delay_$delay_index
  [[[$block findInst $stage] findITerm A] getNet] setSigType CLOCK
  incr delay_index
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement


# Reorder the scan chains along the tree
source $::env(DJE_ROOT)/flow/scripts/scan_reorder.tcl
scan_reorder $block top_cts

# Time against the built tree
# Sourcing the constraints again moves the port budgets to the mean arrival of the tree.
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(DJE_ROOT)
source $::env(DJE_TOP_SDC)
cd $flow_directory
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Free the hold delay cells
# The platform bars every *xp* cell, the HB delay cells too. Hold repair needs them in the channels in front of
# the lookup macros' pins.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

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
