# Clock tree balancing

# Hang macro clock pins on the register tree
# Each pin gets a BUFx12 of its own, placed at the pin and fed from the net that feeds the nearest leaf buffer of
# the ungated register tree, or from a net the given number of levels above that. Fed from the leaf net itself,
# the 25 fF pin and the wire to it left the slice's macros 35 ps behind the flops.
proc cts_feed_macros {block pins leaf_pattern {levels_up 0}} {
  set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set leaf_buffers {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[regexp $leaf_pattern [[$output getNet] getName]]} {
      lappend leaf_buffers $inst
    }
  }
  if {![llength $leaf_buffers]} {
    utl::error FLW 931 "cts_feed_macros: no leaf buffer drives a net that matches $leaf_pattern"
  }
  set index 0
  foreach pin $pins {
    lassign $pin name terminal
    set iterm [[$block findInst $name] findITerm $terminal]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaf_buffers {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < $levels_up} {incr level} {
      set upper [[[$feed getFirstOutput] getInst] findITerm A]
      if {$upper eq "NULL"} break
      set feed [$upper getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts_feed_macros: %s/%s on %s from %s, %.1f um from leaf buffer %s" $name $terminal \
      [$net getName] [$feed getName] [ord::dbu_to_microns $best_distance] [$best getName]]
    incr index
  }
}

# Clone the clock gates whose registers spread widely
# Each gate is split by halving its registers' box along the longer side until every part spans at most the given
# distance or holds at most the given number of flops, or with rule "both", until every part does both. Every part
# gets a copy of the gate at its centre, with the same clock, enable and test enable, and its own output net.
# Returns the number of copies.
proc cts_gate_parts {sinks limit most rule} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set small [expr {$width <= $limit && $height <= $limit}]
  set few [expr {[llength $sinks] <= $most}]
  if {[llength $sinks] < 2 || ($rule eq "both" ? $small && $few : $small || $few)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cts_gate_parts [lrange $sorted 0 [expr {$half - 1}]] $limit $most $rule] \
    [cts_gate_parts [lrange $sorted $half end] $limit $most $rule]]
}

proc cts_clone_gates {block label limit_um most {rule either}} {
  set limit [ord::microns_to_dbu $limit_um]
  set clone_count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set output_net [[$gate findITerm GCLK] getNet]
    if {$output_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    set parts [cts_gate_parts $sinks $limit $most $rule]
    if {[llength $parts] < 2} continue

    # Keep the first part on the gate and give every other part a copy
    set number 0
    foreach part $parts {
      set x 0
      set y 0
      foreach sink $part {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      if {$number == 0} {
        $gate setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$number]
        set net [odb::dbNet_create $block [$output_net getName]_copy$number]
        $net setSigType CLOCK
        foreach terminal {CLK ENA SE} {
          [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach sink $part {
          [lindex $sink 0] connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr clone_count
      }
      incr number
    }
    puts "$label: split [$gate getName] into [llength $parts] parts of [llength $sinks] flops"
  }
  puts "$label: $clone_count clock gate copies"
  return $clone_count
}

# Size each clock gate for the flops that it drives directly
# A gate that drives its flops without a tree below it gets one size for each given number of flops, from ICGx1
# up to ICGx5. A macro's clock pin (25 fF) counts as 48 flops (0.46 fF each).
proc cts_size_gates {block label per_size} {
  set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set resized 0
  foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {![regexp {^ICGx[0-9]+_(ASAP7_75t_.*)$} $master -> flavour]} continue
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr count [expr {[[[$iterm getInst] getMaster] isBlock] ? 48 : 1}] }
    }
    set index [expr {min([llength $sizes] - 1, max(0, ($count - 1) / $per_size))}]
    set wanted [lindex $sizes $index]_$flavour
    if {$wanted ne $master} {
      $gate swapMaster [[ord::get_db] findMaster $wanted]
      incr resized
    }
  }
  puts "$label: $resized clock gates resized for their flops"
}

# Late arrival of clk at SS on a pin, or nothing for a pin of another clock
proc cts_late_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::edges $vertex rise max]
  if {![dict exists $found [list clk slow rise]]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found [list clk slow rise]]]
}

# Group the clk sinks by the cell that drives them
# A group is a leaf buffer, a clock gate that drives its flops directly, or a macro's own buffer. Hardened blocks
# are left out, because their flops are clocked well after their pin.
proc cts_sink_groups {block} {
  set groups {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} continue
    set pins {}
    if {[$master isBlock]} {
      if {![string match fake* [$master getName]]} continue
      foreach terminal {clk rclk wclk} {
        set iterm [$inst findITerm $terminal]
        if {$iterm ne "NULL"} { lappend pins [list $iterm [$inst getName]/$terminal] }
      }
    } else {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL"} { lappend pins [list $iterm [$inst getName]/CLK] }
    }
    foreach pin $pins {
      lassign $pin iterm name
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      if {[cts_late_arrival $name] eq ""} continue
      dict lappend groups [[$driver getInst] getName] $name
    }
  }
  return $groups
}

# Delay the early groups
# The tree builder balances the clock gates against the ungated branch only coarsely, and the slice's leaves spread
# by 60 ps at SS. A group whose sinks arrive on average more than 8 ps before a given percentile of all sinks (the
# 90th unless given) gets BUFx2 cells in front of its driver, one for each 15 ps that it lacks but at most a given
# number a round, and the check is repeated up to a given number of rounds. With place "sinks" the cells go
# between the driver and the group's own sinks, so that a driver that also feeds later branches (a clock gate
# with flops on its output and on its subtree) does not delay those twice, and they are BUFx6f cells, so that
# the leaf nets keep a fast edge. With place "auto" they go in front of the driver as BUFx2 cells, except at such
# a clock gate. With place "gates" a clock gate's group gets BUFx6f cells in front of the gate's clock pin, and
# every other group gets them next to its sinks.
proc cts_delay_early_groups {block label {rounds 3} {most 1} {percentile 90} {place driver} {step 15.0}} {
  set buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
  set sinks_cell [lindex [get_lib_cells */BUFx6f_ASAP7_75t_L] 0]
  set balance_index 0
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set groups [cts_sink_groups $block]
    set means {}
    set arrivals {}
    dict for {driver pins} $groups {
      set sum 0.0
      foreach pin $pins {
        set arrival [cts_late_arrival $pin]
        lappend arrivals $arrival
        set sum [expr {$sum + $arrival}]
      }
      dict set means $driver [expr {$sum / [llength $pins]}]
    }
    set arrivals [lsort -real $arrivals]
    if {$target eq ""} {
      set target [lindex $arrivals [expr {[llength $arrivals] * $percentile / 100}]]
    }
    set delayed 0
    dict for {driver mean} $means {
      if {$mean > $target - 8.0} continue
      set inst [$block findInst $driver]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set count [expr {max(1, min($most, int(($target - 8.0 - $mean) / $step)))}]
      lassign [$inst getLocation] driver_x driver_y
      set location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
      set group_place $place
      set cell [expr {$place eq "sinks" ? $sinks_cell : $buffer_cell}]
      if {$place eq "gates"} {
        # In front of a clock gate's clock pin, so that its enable keeps the time that its flops wait; other
        # groups between their driver and their sinks
        set group_place [expr {$input eq "CLK" ? "driver" : "sinks"}]
        set cell $sinks_cell
      }
      if {$place eq "auto"} {
        # Delay at the driver's input, unless the driver is a clock gate that also feeds buffers below it
        set group_place driver
        if {$input eq "CLK"} {
          foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
              set group_place sinks
              set cell $sinks_cell
            }
          }
        }
      }
      if {$group_place eq "sinks"} {
        set load_pins {}
        foreach name [dict get $groups $driver] {
          lappend load_pins {*}[get_pins $name]
        }
      } else {
        set load_pins [get_pins $driver/$input]
      }
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $load_pins 0]] \
          -load_pins $load_pins -location $location \
          -buffer_name clkbuf_balance_$balance_index -net_name clknet_balance_$balance_index
        if {$group_place eq "sinks"} {
          # insert_buffer appends a number to the names, so the new cell is found from its output net
          set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $load_pins 0]]]]
          $new_net setSigType CLOCK
          set load_pins [get_pins [[[$new_net getFirstOutput] getInst] getName]/A]
        } else {
          [[$inst findITerm $input] getNet] setSigType CLOCK
        }
        incr balance_index
      }
      incr delayed
    }
    puts [format "%s: round %d, late arrivals %.1f to %.1f ps, target %.1f ps, %d groups delayed" \
      $label $round [lindex $arrivals 0] [lindex $arrivals end] $target $delayed]
    if {!$delayed} break
    detailed_placement
    estimate_parasitics -placement
  }
  return $target
}

# Speed up the late groups
# A BUFx2 next to the sinks adds some 60 ps when it drives a whole leaf group or a macro's clock pin, so a group
# that was delayed once can end up the latest of the tree. A group whose sinks arrive on average more than 8 ps
# after the target, and whose driver is a balancing cell, gets that cell one size larger a round.
proc cts_trim_late_groups {block label target {rounds 3}} {
  set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set resized 0
    set latest 0.0
    dict for {driver pins} [cts_sink_groups $block] {
      set sum 0.0
      foreach pin $pins {
        set arrival [cts_late_arrival $pin]
        set sum [expr {$sum + $arrival}]
        set latest [expr {max($latest, $arrival)}]
      }
      set mean [expr {$sum / [llength $pins]}]
      if {$mean < $target + 8.0 || ![string match clkbuf_balance_* $driver]} continue
      set inst [$block findInst $driver]
      set size [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} continue
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      incr resized
    }
    puts [format "%s: trim round %d, latest late arrival %.1f ps, target %.1f ps, %d balancing cells upsized" \
      $label $round $latest $target $resized]
    if {!$resized} break
    detailed_placement
    estimate_parasitics -placement
  }
}

# Trim each group by its driver's size
# Balancing cells come in steps of 15 to 30 ps, which leaves the groups spread by about that much. The target is
# the median of the group means. A group whose sinks arrive on average more than the tolerance after it gets its
# driver one size larger a round, and one that arrives more than the tolerance before it one size smaller, while
# the slew at its sinks stays under the given limit. Only leaf, macro and balancing buffers are sized, and clock
# gates and the tree's upper levels stay as built.
proc cts_trim_group_sizes {block label {rounds 4} {tolerance 5.0} {slew_limit 45.0}} {
  set sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set target ""
  for {set round 0} {$round < $rounds} {incr round} {
    sta::worst_slack_cmd max
    set resized 0
    set means {}
    set slews {}
    set groups [cts_sink_groups $block]
    dict for {driver pins} $groups {
      set sum 0.0
      set slew 0.0
      foreach pin $pins {
        set sum [expr {$sum + [cts_late_arrival $pin]}]
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
      }
      dict set means $driver [expr {$sum / [llength $pins]}]
      dict set slews $driver $slew
    }
    # Aim at the median of the group means, taken once
    if {$target eq ""} {
      set sorted [lsort -real [dict values $means]]
      set target [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    dict for {driver mean} $means {
      set slew [dict get $slews $driver]
      set inst [$block findInst $driver]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_.*)$} $master -> size flavour]} continue
      set index [lsearch -exact $sizes $size]
      if {$index < 0} continue
      if {$mean > $target + $tolerance && $index < [llength $sizes] - 1} {
        incr index
      } elseif {$mean < $target - $tolerance && $index > 0 && $slew < $slew_limit} {
        incr index -1
      } else {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]_$flavour]
      incr resized
    }
    puts [format "%s: size round %d, group means %.1f to %.1f ps, target %.1f ps, %d drivers resized" \
      $label $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
      $target $resized]
    if {!$resized} break
    detailed_placement
    estimate_parasitics -placement
  }
}
