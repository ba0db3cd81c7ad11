# Useful skew at registers that timing repair leaves failing
#
# In signoff_run21 the top's repair after global routing left one endpoint at -18.9 ps, u_dispatch.ready_q from
# m_axis_result_tready, whose input budget and cross-die wire leave no logic to size. The register's clock came
# 70 ps before the balancing reference, the paths that it launches had +436 ps and hold at its D pin +55 ps, so a
# later clock at that register alone meets the path. For each register endpoint still under zero, this puts
# BUFx6f cells in front of the register's clock pin, one at a time and timed again after each, while the path
# stays under the goal. A cell stays only if the path gains, the paths that the register launches keep the goal,
# hold at its data pins keeps the hold room (the flow's hold margin), and its clock stays before the 98th
# percentile of the tree's late arrivals, so that skew over the tree does not grow; otherwise it is taken out
# again and the register keeps its clock. Clock gates, latches, macros and the slices are
# left alone. Needs cts_balance.tcl and the level's constraints in func.

# A pin property in ps, or a large value where no constrained path passes the pin
proc skew_pin_slack {pin key} {
  set value [get_property $pin $key]
  if {![string is double -strict $value]} {
    return 1e9
  }
  return $value
}

# Worst slack of the paths that a register launches, and of the hold checks at its data pins
proc skew_register_room {inst_name} {
  set launch 1e9
  set hold 1e9
  foreach pin [get_pins -quiet $inst_name/*] {
    set terminal [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set launch [expr {min($launch, [skew_pin_slack $pin slack_max])}]
    } elseif {$terminal in {D SI}} {
      set hold [expr {min($hold, [skew_pin_slack $pin slack_min])}]
    }
  }
  return [list $launch $hold]
}

# Worst setup slack at a pin, in ps
proc skew_end_slack {pin_name} {
  return [skew_pin_slack [get_pins $pin_name] slack_max]
}

proc useful_skew {block label parasitics {goal 10.0} {hold_room 45.0} {most_cells 3} {most_registers 16} {below 0.0}} {
  set cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
  sta::worst_slack_cmd max
  set arrivals {}
  dict for {driver pins} [cts_sink_groups $block] {
    foreach pin $pins {
      lappend arrivals [cts_late_arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  set ceiling [lindex $arrivals [expr {[llength $arrivals] * 98 / 100}]]
  puts [format "%s: useful skew, late arrivals %.1f to %.1f ps, ceiling %.1f ps" $label \
    [lindex $arrivals 0] [lindex $arrivals end] $ceiling]

  # The register endpoints under zero (or the given slack)
  set candidates {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $below] {
    set pin [$end pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![regexp {^(DFF|SDF)} $master]} continue
    if {[get_property $pin lib_pin_name] ni {D SI}} continue
    if {[$inst getName] in $candidates} continue
    lappend candidates [$inst getName] [get_full_name $pin]
  }

  # insert_buffer legalizes each new cell, which needs the detailed placer set up in this session
  global_route -start_incremental
  detailed_placement
  set cells 0
  set registers 0
  foreach {inst_name end_name} $candidates {
    if {$registers >= $most_registers} break
    set inst [$block findInst $inst_name]
    set clock_pin $inst_name/CLK
    set before [skew_end_slack $end_name]
    set added 0
    while {$added < $most_cells && [skew_end_slack $end_name] < $goal} {
      set slack [skew_end_slack $end_name]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins $clock_pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_skew_$cells -net_name clknet_skew_$cells
      set clock_net [[$inst findITerm CLK] getNet]
      $clock_net setSigType CLOCK
      estimate_parasitics $parasitics
      sta::worst_slack_cmd max
      set arrival [cts_late_arrival $clock_pin]
      lassign [skew_register_room $inst_name] launch hold
      set after [skew_end_slack $end_name]
      if {$arrival eq "" || $launch < $goal || $hold < $hold_room || $arrival > $ceiling || $after <= $slack} {
        # Take the cell out again, by its own name: remove_buffers with no match would strip every buffer
        set buffer [[$clock_net getFirstOutput] getInst]
        set buffer_name [$buffer getName]
        if {![string match clkbuf_skew_* $buffer_name] || [llength [get_cells -quiet $buffer_name]] != 1} {
          utl::error FLW 951 "$label: no skew cell to take out at $clock_pin"
        }
        remove_buffers [get_cells $buffer_name]
        if {[$block findInst $buffer_name] ne "NULL"} {
          utl::error FLW 952 "$label: remove_buffers left $buffer_name"
        }
        estimate_parasitics $parasitics
        sta::worst_slack_cmd max
        puts [format "%s: %s at %.1f ps keeps its clock: with a cell, launch %.1f ps, hold %.1f ps, clock %s ps" \
          $label $end_name $slack $launch $hold [expr {$arrival eq "" ? "untimed" : [format %.1f $arrival]}]]
        break
      }
      incr cells
      incr added
    }
    if {$added} {
      incr registers
      puts [format "%s: %s from %.1f to %.1f ps with %d cells in front of %s (clock %.1f ps)" $label $end_name \
        $before [skew_end_slack $end_name] $added $clock_pin [cts_late_arrival $clock_pin]]
    }
  }
  detailed_placement
  global_route -end_incremental
  puts "$label: useful skew, $cells cells at $registers registers"
  return $cells
}
