# Timing ECO on the routed top
#
# One round on the routed database, timed on its extracted SPEF (read once for each corner) in the sign-off mode
# func, so that test_mode and scan_en are held at 0 as sign-off holds them:
#   1. the slice trunk's cells take the size that gives the earliest latest slice pin;
#   2. the clock cells whose sinks see too much slew are made larger;
#   3. slew and capacitance are repaired on the signal nets;
#   4. hold, then setup, are repaired, with the HB delay cells open;
#   5. each slice clock pin gets a driver of its own.
# Steps 1 to 4 only resize or add cells on routed nets, so each is timed on extracted wires. Step 5 adds new nets,
# whose delay is read only after the final extraction, and comes last so that hold repair does not rely on it.
# A first version ran steps 1 to 3 and 4 in two rounds with an extraction between them, but each round's detailed
# routing took over an hour on the top, and one DRT-1231 restart in the first round made it two.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl

# Read the extracted parasitics and time in func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set flow_directory [pwd]
cd $::env(DJE_ROOT)
source $::env(DJE_TOP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]

proc eco_report {label} {
  puts "top_eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators > /dev/null
  if {[catch {puts "top_eco: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"} message]} {
    puts "top_eco: $label, no violation count ($message)"
  }
}
eco_report "before the ECO"

# Note every instance and its place before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Slew at the clock pins of a net's sinks, at the slow corner
# Sinks are the flops, the clock gates, the lookup macros and the slices' clock pins.
proc eco_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set terminal [[$iterm getMTerm] getName]
    if {!([string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master] ||
          [string match fake* $master] || $master eq "dje_slice")} continue
    if {$terminal ni {CLK clk rclk wclk}} continue
    set pin [get_pins [$inst getName]/$terminal]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Late arrival and slew at the four slice clock pins
# The arrivals are read from the timer's paths, which a resize leaves stale until timing is updated.
proc eco_slice_pins {} {
  sta::worst_slack_cmd max
  set arrivals {}
  set slews {}
  foreach slice {0 1 2 3} {
    lappend arrivals [cts_late_arrival u_slice$slice/clk]
    lappend slews [get_property [get_pins u_slice$slice/clk] slew_max]
  }
  return [list $arrivals $slews]
}

# Resize an instance through the timer, so that its arcs are timed again at once
# A swapMaster in the database alone left the timer on the old cell: every trial of a first version read the same
# arrival.
proc eco_resize {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

set buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The slice trunk
# Each trunk cell in turn, from the slices back to the root, takes the size from BUFx12 up that gives the
# earliest latest slice pin. Sizing keeps the routed wires, so the SPEF still holds and each trial is timed on
# extracted wires.
lassign [eco_slice_pins] arrivals slews
puts "top_eco: slice pins late [join [lmap a $arrivals {format %.1f $a}] { }] ps, slew [join [lmap s $slews {format %.1f $s}] { }] ps"
foreach stage {west east centre turn root} {
  set inst [$block findInst clkbuf_trunk_$stage]
  set best ""
  set best_latest 0.0
  foreach size [lrange $buffer_sizes [lsearch $buffer_sizes BUFx12_ASAP7_75t_L] end] {
    eco_resize $inst $size
    lassign [eco_slice_pins] arrivals slews
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "top_eco: trunk %s as %s, latest slice pin %.1f ps" $stage $size $latest]
    if {$best eq "" || $latest < $best_latest - 0.5} {
      set best $size
      set best_latest $latest
    }
  }
  eco_resize $inst $best
  puts "top_eco: trunk $stage takes $best"
}
lassign [eco_slice_pins] arrivals slews
puts "top_eco: slice pins late [join [lmap a $arrivals {format %.1f $a}] { }] ps, slew [join [lmap s $slews {format %.1f $s}] { }] ps"

# Clock slew at the sinks
# Sign-off allows 60 ps at TT. On the routed top, pins at 60 ps at TT read 86 ps at SS, so a buffer or inverter of
# the tree whose sinks see more than DJE_ECO_CLOCK_SLEW ps at SS is made one size larger, for up to four rounds.
set slew_limit $::env(DJE_ECO_CLOCK_SLEW)
# Each ladder is of the cell's own threshold voltage: the suffix is kept.
set ladders {
  {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
  {INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
for {set round 0} {$round < 4} {incr round} {
  sta::worst_slack_cmd max
  set resized 0
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # The trunk keeps the size chosen above: its slice pins get their own drivers below
    if {[string match clkbuf_trunk_* [$inst getName]]} continue
    set slew [eco_sink_slew $net]
    if {$slew <= $slew_limit} continue
    regexp {^([^_]+)(_.*)$} $master -> base suffix
    set ladder {}
    foreach candidate $ladders {
      if {$base in $candidate} { set ladder $candidate }
    }
    set size [lsearch -exact $ladder $base]
    if {$size < 0 || $size == [llength $ladder] - 1} {
      puts [format "top_eco: %s (%s) drives %.1f ps of clock slew and has no larger size" [$inst getName] $master $slew]
      incr left
      continue
    }
    eco_resize $inst [lindex $ladder [expr {$size + 1}]]$suffix
    incr resized
  }
  puts "top_eco: clock slew round $round, $resized clock cells upsized, $left left over $slew_limit ps"
  if {!$resized} break
}

# Slew and capacitance on the signal nets
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(DJE_ECO_SLEW_MARGIN) -cap_margin $::env(DJE_ECO_CAP_MARGIN)
eco_report "after the clock and slew repair"

# Hold, then setup
# The HB delay cells are freed for hold, as in the tree stage, and barred again after.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -verbose

# A driver at each slice clock pin
# The west and east cells each drove two pins 69 um away, and the pins saw up to 111 ps of slew at SS, 30 ps more
# than sign-off's clock slew limit allows, whatever their size. Each pin now gets a cell of its own 2 um below it,
# so that the pins see a short wire and the four branches stay alike. These nets are new, so the arrival that
# they give is read only after the final extraction.
foreach slice {0 1 2 3} {
  set pin [get_pins u_slice$slice/clk]
  set box [[[$block findInst u_slice$slice] findITerm clk] getBBox]
  set x [ord::dbu_to_microns [$box xCenter]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - 2.0}]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(DJE_ECO_PIN_DRIVER)] 0] \
    -net [get_nets -of_objects $pin] -load_pins $pin -location [list $x $y] \
    -buffer_name clkbuf_trunk_slice$slice -net_name clknet_trunk_slice$slice
  foreach iterm [[$block findInst u_slice$slice] getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk"} { [$iterm getNet] setSigType CLOCK }
  }
}

eco_report "after the ECO, before routing"

# Legalize only the new and resized cells
# With every cell free, legalization moved untouched neighbours, and the router then found pins that it could no
# longer reach (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net of a changed, added or moved instance
set touched {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "top_eco: [llength $touched] instances resized, added or moved, [dict size $nets] nets to route again"

# Route the changed nets again
global_route -end_incremental
# An untouched pin can lose its access point once its neighbours have wires again (DRT-1231). The pins are read
# from this stage's log, their nets lose their wires, and routing starts again, up to three times.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set handle [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "top_eco: routing [$net getName] again for $pin"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database where the final report expects the filled one
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
