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
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_trunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Run the trunk along a path of points
# A buffer at the path's start drives it, with repeaters at most a given distance apart, and the returned net
# arrives at the path's end. Every leg has a driver of its own, so that no buffer drives two long wires.
proc trunk_leg {block name input_net points step} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set pieces [expr {max(1, int(ceil($length / double($step))))}]
  set net $input_net
  for {set piece 0} {$piece < $pieces} {incr piece} {
    # Walk the path to the piece's start
    set left [expr {$length * $piece / double($pieces)}]
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
      set segment [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
      if {$left <= $segment} {
        set share [expr {$segment > 0 ? $left / double($segment) : 0.0}]
        set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
        set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
        break
      }
      set left [expr {$left - $segment}]
    }
    set net [trunk_buffer $block ${name}_$piece $net $x $y]
  }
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
# The clk pin stands in a macro channel near the middle of the south edge. The trunk runs up the channel to the
# band above the lookup macros and east to the point between the middle slices. There it forks into a west and an
# east leg, each ending halfway between the clock pins of its two slices, and there it forks again into a branch
# to each slice's clock pin, where a BUFx16f drives the pin alone. Every slice pin thus sees the same path, and
# the pin's slew is what the slice's views were written with. At the placement estimate, legs cut into pieces of
# at most 100 um brought the slice pins 40 ps earlier than pieces of 50 um, because a BUFx16f takes some 18 ps
# of its own, and a fork of two legs on one buffer left a 69 ps edge at SS.
set step [ord::microns_to_dbu [expr {[info exists ::env(DJE_TRUNK_STEP)] ? $::env(DJE_TRUNK_STEP) : 100.0}]]
set port_box [[$block findBTerm clk] getBBox]
set port_x [$port_box xCenter]
set port_y [$port_box yMax]
set port_net [[$block findBTerm clk] getNet]
set register_loads [$port_net getITerms]
set west_x [expr {([lindex $pin_places 0 0] + [lindex $pin_places 1 0]) / 2}]
set east_x [expr {([lindex $pin_places 2 0] + [lindex $pin_places 3 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_net [trunk_leg $block root $port_net \
  [list [list $port_x $port_y] [list $port_x $band_y] [list $centre_x $band_y]] $step]
set west_net [trunk_leg $block west $centre_net [list [list $centre_x $band_y] [list $west_x $band_y]] $step]
set east_net [trunk_leg $block east $centre_net [list [list $centre_x $band_y] [list $east_x $band_y]] $step]
set pin_driver_gap [ord::microns_to_dbu 3.0]
foreach place $pin_places leg [list $west_net $west_net $east_net $east_net] leg_x [list $west_x $west_x $east_x $east_x] {
  lassign $place x y name terminal
  set pin_y [expr {$y - $pin_driver_gap}]
  set branch [trunk_leg $block ${name}_branch $leg [list [list $leg_x $band_y] [list $x $band_y] [list $x $pin_y]] $step]
  set pin_net [trunk_buffer $block $name $branch $x $pin_y]
  [[$block findInst $name] findITerm $terminal] connect $pin_net
  puts "top_cts: $name/$terminal on [$pin_net getName]"
}

# Put the register tree behind a buffer of its own at the clk pin
# The balancing below lengthens this stage, so that the top's registers wait for the slices' flops.
set register_net [trunk_buffer $block registers $port_net $port_x $port_y]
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
# ungated flops only coarsely, so a group may take up to twelve cells a round. The target is the 98th percentile
# of the sinks, because skew, not insertion delay, is the binding limit: with the 90th the latest tenth of the
# sinks stayed up to 50 ps behind the rest. The cells go next to each group's sinks as BUFx6f, which keeps the
# leaf edges fast (BUFx2 cells there left 109 ps at TT), and each is counted as 30 ps, so that the groups come up
# from below. In front of the drivers they delayed nested branches twice: the latest sinks went from 479 to 562 ps.
# With gates that drive their flops directly (DJE_TOP_GATE_RULE both), DJE_TOP_BALANCE_PLACE gates puts a gate's
# delay in front of its clock pin instead, so that the gate's enable keeps the time that its flops wait.
set balance_place [expr {[info exists ::env(DJE_TOP_BALANCE_PLACE)] ? $::env(DJE_TOP_BALANCE_PLACE) : "sinks"}]
set balance_target [cts_delay_early_groups $block top_cts 8 12 98 $balance_place 30.0]
cts_trim_late_groups $block top_cts $balance_target

# Upsize the balancing cells with a slow edge at their sinks
# A BUFx6f stands next to its group's driver, and one whose sinks lay up to 37 um away left 60.3 ps at TT once
# routed (57.4 ps at SS here, where the next group had 49 ps), so each balancing cell whose sinks see more than
# 45 ps at SS on the estimate becomes a BUFx12f.
sta::worst_slack_cmd max
set upsized 0
dict for {driver pins} [cts_sink_groups $block] {
  if {![string match clkbuf_balance_* $driver]} continue
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
  }
  if {$slew > 45.0} {
    [$block findInst $driver] swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    incr upsized
  }
}
puts "top_cts: $upsized balancing cells upsized for their sinks' slew"
detailed_placement
estimate_parasitics -placement

# Split the leaf groups whose registers spread wide
# A group keeps the driver that the tree builder gave it, and a few groups of registers in the band above the lookup
# macros spread over 35 to 78 um. In signoff_run22 the widest, four registers over 77 um behind one balancing
# BUFx6f, had 29 fF of routed wire and 99.7 ps of clock slew at TT against sign-off's 60 ps, where the placement
# estimate had given under 45 ps at SS; a BUFx24 in its place read 86.5 ps, so the wire, not the driver, binds.
# Each buffer that drives registers spread over more than DJE_TOP_LEAF_SPAN um (half-perimeter) gets a copy of
# itself, fed from its own input net, at the centre of each part of at most half that span.
proc top_split_wide_leaves {block label span_um} {
  set limit [ord::microns_to_dbu $span_um]
  set part_limit [ord::microns_to_dbu [expr {$span_um / 2.0}]]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|ICG|INV|CKINV)} [$master getName]]} {
        incr others
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {$others || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread <= $limit} continue
    set parts [cts_gate_parts $sinks $part_limit [llength $sinks] both]
    set feed [[$buffer findITerm A] getNet]
    set number 0
    foreach part $parts {
      set x [expr {round([tcl::mathfunc::avg {*}[lmap sink $part {lindex $sink 1}]])}]
      set y [expr {round([tcl::mathfunc::avg {*}[lmap sink $part {lindex $sink 2}]])}]
      if {$number == 0} {
        $buffer setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_leaf$number]
        set copy_net [odb::dbNet_create $block [$net getName]_leaf$number]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm Y] connect $copy_net
        foreach sink $part {
          [lindex $sink 0] connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr number
    }
    puts [format "%s: split %s (%d registers over %.1f um) into %d parts" $label [$buffer getName] \
      [llength $sinks] [ord::dbu_to_microns $spread] [llength $parts]]
  }
  puts "$label: $copies leaf buffer copies"
  return $copies
}
proc tcl::mathfunc::avg {args} {
  return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}
set leaf_span [expr {[info exists ::env(DJE_TOP_LEAF_SPAN)] ? $::env(DJE_TOP_LEAF_SPAN) : 40.0}]
if {[top_split_wide_leaves $block top_cts $leaf_span]} {
  detailed_placement
  estimate_parasitics -placement
}

# Balance the top's registers against the slices' flops
source $::env(DJE_ROOT)/flow/scripts/top_clock_align.tcl
top_align_registers $block top_cts $slice_pins [top_slice_latency]
detailed_placement
estimate_parasitics -placement


# Reorder the scan chains along the tree
source $::env(DJE_ROOT)/flow/scripts/scan_reorder.tcl
scan_reorder $block top_cts

# Free the hold delay cells
# The platform bars every *xp* cell, the HB delay cells too. Hold repair needs them in the channels in front of
# the lookup macros' pins.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]

# Repair setup and hold in the sign-off modes, then legalize
source $::env(DJE_ROOT)/flow/scripts/mode_repair.tcl
mode_repair $::env(DJE_TOP_SDC) top_cts
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
# No optimize_mirroring here: after the repairs of this session it mirrored 16,230 cells in one build and 16,231
# in another from the same placed database at the same thread count, a few balancing cells differing, and the
# macros' clock arrivals then differed by 0.1 ps (runs/clock_trees_fifth.rst).
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
