# Clock group measures

# Arrival of clk at SS on a pin, late (max) or early (min), in ps
proc clk_arrival {pin_name side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found [::clock_arrival::edges $vertex rise $side]
  if {![dict exists $found [list clk slow rise]]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found [list clk slow rise]]]
}

# Clock input of a group's driver
proc driver_input {block driver} {
  set inst [$block findInst $driver]
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "$driver/CLK" : "$driver/A"}]
}

# Per group: mean late, driver input late, and every sink's late and early
proc measure_groups {groups} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set result {}
  dict for {driver pins} $groups {
    set sum 0.0
    set sinks {}
    foreach pin $pins {
      set late [clk_arrival $pin max]
      set early [clk_arrival $pin min]
      if {$late eq "" || $early eq ""} {
        error "groups: no arrival of clk at $pin"
      }
      lappend sinks [list $pin $late $early]
      set sum [expr {$sum + $late}]
    }
    set input [clk_arrival [driver_input $block $driver] max]
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    dict set result $driver [list [expr {$sum / [llength $pins]}] $input $slew $sinks]
  }
  return $result
}

# Late and early arrival at each slice's clock pin
proc measure_slice_pins {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dje_slice"} continue
    set pin [$inst getName]/clk
    dict set result $pin [list [clk_arrival $pin max] [clk_arrival $pin min]]
  }
  return $result
}

# Unit of a group: the first part of its sinks' names that most of them share
proc group_unit {pins} {
  set counts {}
  foreach pin $pins {
    dict incr counts [lindex [split $pin ./] 0]
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Write the group, sink and slice tables
proc write_group_tables {block groups estimate routed estimate_slices routed_slices out} {
  set handle [open $out.groups.tsv w]
  puts $handle "driver\tmaster\tunit\tnet\tsinks\tmacro_pins\testimate_ps\trouted_ps\tdifference_ps\testimate_input_ps\trouted_input_ps\testimate_slew_ps\trouted_slew_ps\tdriver_x\tdriver_y\tspan_um"
  dict for {driver pins} $groups {
    lassign [dict get $estimate $driver] estimate_mean estimate_input estimate_slew
    lassign [dict get $routed $driver] routed_mean routed_input routed_slew
    set inst [$block findInst $driver]
    set macro_pins 0
    set xs {}
    set ys {}
    foreach pin $pins {
      set sink [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
      if {[[$sink getMaster] isBlock]} { incr macro_pins }
      set box [$sink getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$inst getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set net [get_full_name [get_nets -of_objects [lindex [get_pins [lindex $pins 0]] 0]]]
    puts $handle [format "%s\t%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f\t%+.2f\t%.2f\t%.2f\t%.1f\t%.1f\t%.2f\t%.2f\t%.1f" \
      $driver [[$inst getMaster] getName] [group_unit $pins] $net [llength $pins] $macro_pins \
      $estimate_mean $routed_mean [expr {$routed_mean - $estimate_mean}] $estimate_input $routed_input \
      $estimate_slew $routed_slew [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $span]
  }
  close $handle

  set handle [open $out.sinks.tsv w]
  puts $handle "pin\tdriver\testimate_late\testimate_early\trouted_late\trouted_early"
  dict for {driver pins} $groups {
    foreach estimate_sink [lindex [dict get $estimate $driver] 3] routed_sink [lindex [dict get $routed $driver] 3] {
      puts $handle [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" [lindex $estimate_sink 0] $driver \
        {*}[lrange $estimate_sink 1 2] {*}[lrange $routed_sink 1 2]]
    }
  }
  close $handle

  set handle [open $out.slices.tsv w]
  puts $handle "pin\testimate_late\testimate_early\trouted_late\trouted_early"
  dict for {pin times} $estimate_slices {
    puts $handle [format "%s\t%.2f\t%.2f\t%.2f\t%.2f" $pin {*}$times {*}[dict get $routed_slices $pin]]
  }
  close $handle
}

# Walk clk's tree from its port: every net with its driver, depth and loads by kind
proc clock_tree_nets {block} {
  set result {}
  set queue [list [list [[$block findBTerm clk] getNet] "" 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net driver depth parent
    set loads {}
    set kinds [dict create buffer 0 gate 0 flop 0 macro 0 slice 0 other 0]
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {$master eq "dje_slice"} {
        dict incr kinds slice
      } elseif {[[$inst getMaster] isBlock]} {
        dict incr kinds macro
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict incr kinds gate
        lappend next [list [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$depth + 1}] [$net getName]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
        dict incr kinds buffer
        lappend next [list [[$inst findITerm Y] getNet] [$inst getName] [expr {$depth + 1}] [$net getName]]
      } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        dict incr kinds flop
      } else {
        dict incr kinds other
      }
      lappend loads $pin
    }
    lappend result [list [$net getName] $driver $depth $kinds $loads $parent]
    foreach item $next {
      if {[lindex $item 0] ne "NULL"} { lappend queue $item }
    }
  }
  return $result
}

# Late arrival at each tree net's driver output and over its loads
proc measure_nets {block nets} {
  sta::worst_slack_cmd max
  set result {}
  foreach entry $nets {
    lassign $entry name driver depth kinds loads parent
    set output ""
    if {$driver ne ""} {
      set inst [$block findInst $driver]
      set terminal [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      set output [clk_arrival $driver/$terminal max]
    }
    set times {}
    foreach pin $loads {
      set time [clk_arrival $pin max]
      if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
      dict set result $name [list $output "" ""]
      continue
    }
    dict set result $name [list $output [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }
  return $result
}

proc write_net_table {block nets estimate routed out} {
  set handle [open $out.nets.tsv w]
  puts $handle "net\tparent\tdriver\tmaster\tdepth\tbuffers\tgates\tflops\tmacros\tslices\tother\testimate_output\testimate_load_mean\testimate_load_max\trouted_output\trouted_load_mean\trouted_load_max"
  foreach entry $nets {
    lassign $entry name driver depth kinds loads parent
    set master [expr {$driver eq "" ? "port" : [[[$block findInst $driver] getMaster] getName]}]
    set fields [list $name $parent $driver $master $depth]
    foreach kind {buffer gate flop macro slice other} { lappend fields [dict get $kinds $kind] }
    lappend fields {*}[dict get $estimate $name] {*}[dict get $routed $name]
    puts $handle [join $fields \t]
  }
  close $handle
}
