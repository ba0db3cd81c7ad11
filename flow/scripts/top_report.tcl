# Top-level placement report

# Read the placed design with the committed constraints in the mode that SIGNOFF_MODE names
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(DJE_REPORT_ODB)
read_sdc $::env(DJE_ROOT)/constraints/malaga_dje.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(DJE_ROOT)/flow/scripts/top_layer_rc.tcl
estimate_parasitics -placement
set report $::env(DJE_REPORT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures {}

# Count the cells by kind and Vt
set counts [dict create logic 0 physical 0 slice 0 macro 0 LVT 0 SLVT 0 RVT 0 scan 0 plain 0 gate 0]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts [expr {$name eq "dje_slice" ? "slice" : "macro"}]
    set block_area [expr {$block_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts logic
  regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt
  dict incr counts [dict get {L LVT SL SLVT R RVT} $vt]
  if {[string match SDFH* $name]} {
    dict incr counts scan
  } elseif {[string match DFF* $name]} {
    dict incr counts plain
  } elseif {[string match ICG* $name]} {
    dict incr counts gate
  }
}

# Measure the rows that the top's cells can use: row area less the hard blockages over it
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set region [$blockage getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min([$box xMax], [$region xMax]) - max([$box xMin], [$region xMin])}]
    set height [expr {min([$box yMax], [$region yMax]) - max([$box yMin], [$region yMin])}]
    if {$width > 0 && $height > 0} {
      set row_area [expr {$row_area - [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
    }
  }
}
set die [$block getDieArea]

# Check that M1 to M6 are closed over every slice above its pins, by its LEF's obstructions and the top's own
# The top then crosses the slices on M7 alone.
proc subtract_box {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set left {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2} {
      lappend left $box
      continue
    }
    if {$cx1 > $x1} { lappend left [list $x1 $y1 $cx1 $y2] }
    if {$cx2 < $x2} { lappend left [list $cx2 $y1 $x2 $y2] }
    set mx1 [expr {max($x1, $cx1)}]
    set mx2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} { lappend left [list $mx1 $y1 $mx2 $cy1] }
    if {$cy2 < $y2} { lappend left [list $mx1 $cy2 $mx2 $y2] }
  }
  return $left
}

set pin_band [ord::microns_to_dbu 0.6]
set open_layers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dje_slice"} {
    continue
  }
  lassign [$inst getOrigin] x y
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set open [list [list $x [expr {$y + $pin_band}] [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]]
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer} {
        set open [subtract_box $open [list [expr {$x + [$obstruction xMin]}] [expr {$y + [$obstruction yMin]}] \
          [expr {$x + [$obstruction xMax]}] [expr {$y + [$obstruction yMax]}]]]
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer} {
        set open [subtract_box $open [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    if {[llength $open] > 0} {
      lappend open_layers "[$inst getName] $layer"
    }
  }
}
if {[llength $open_layers] > 0} {
  lappend failures "M1 to M6 are open over [join $open_layers {, }]"
}

# Check that the grid reaches every supply pin, those of the slices and macros included
set grid_lines {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend failures "supply net $net_name is missing"
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M9"} {
    lappend failures "supply net $net_name has pins on [lsort -unique $pin_layers], not on M9 alone"
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "supply net $net_name: $message"
  }

  # Estimate the static drop with the default activity, fed from the M9 pins
  # The slice views carry no power, so the figure leaves out the slices' current.
  utl::redirectStringBegin
  analyze_power_grid -net $net_name
  set analysis [utl::redirectStringEnd]
  if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $analysis -> drop]} {
    lappend failures "the grid analysis of $net_name gave no drop"
    set drop "?"
  }
  lappend grid_lines [format "supply %-13s pins on %s, static drop %s%% (top cells only, default activity)" \
    $net_name [lsort -unique $pin_layers] $drop]
}

# Trace the top's part of the scan chains
# Each chain runs from its head (a slice's scan output or a scan input port) through buffers, inverters and the
# top's scan flops to its scan output port, within one clock. Every top scan flop must be on exactly one chain.
proc chain_next {net tail} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[lsearch -exact [$net getBTerms] $tail] >= 0} {
      lappend found $tail
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_lines {}
set chained [dict create]
foreach {number head clock} {4 u_slice1/scan_out[3] clk 5 u_slice3/scan_out[3] clk 6 scan_in[6] clk 7 scan_in[7] hclk} {
  set tail [$block findBTerm "scan_out\[$number\]"]
  if {[string match scan_in* $head]} {
    set net [[$block findBTerm $head] getNet]
  } else {
    lassign [split $head /] instance pin
    set net [[[$block findInst $instance] findITerm $pin] getNet]
  }
  set length 0
  set last ""
  set problem ""
  while {$problem eq ""} {
    set next [chain_next $net $tail]
    if {[llength $next] != 1} {
      set problem "forks or breaks after $length flops"
    } elseif {$next eq $tail} {
      break
    } elseif {[dict exists $chained $next]} {
      set problem "meets [$next getName] a second time"
    } else {
      set clocks [get_property [sta::find_pin "[$next getName]/CLK"] clocks]
      if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
        set problem "reaches [$next getName], which is not clocked by $clock alone"
      }
      dict set chained $next $number
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
  }
  if {$problem eq "" && $last ne "" && [string match *first_stage* [$last getName]]} {
    set problem "ends on the synchronizer stage [$last getName]"
  }
  if {$problem ne ""} {
    lappend failures "scan chain $number $problem"
  }
  lappend chain_lines [format "scan chain %d         %d top flops of %s after %s%s" $number $length $clock $head \
    [expr {$problem eq "" ? "" : ", $problem"}]]
}
if {[dict size $chained] != [dict get $counts scan]} {
  lappend failures "[dict size $chained] of [dict get $counts scan] scan flops are on the chains"
}

# Write the summary
set handle [open ${report}_summary.txt w]
set logic [dict get $counts logic]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "default"}]
puts $handle "Top placement at $::env(DJE_REPORT_ODB), corner $corner, mode $::top_mode"
puts $handle [format "outline             %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $handle [format "worst setup slack   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "total setup slack   %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "worst hold slack    %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  if {[llength $paths] > 0} {
    puts $handle [format "worst %-13s %.1f ps" "$clock slack" [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
puts $handle [format "standard cell area  %.1f um2" $cell_area]
puts $handle [format "slice and macro area %.1f um2" $block_area]
puts $handle [format "utilization         %.1f%% of the open rows (%.1f um2)" [expr {100.0 * $cell_area / $row_area}] $row_area]
puts $handle [format "logic cells         %d, and %d tap cells" $logic [dict get $counts physical]]
foreach vt {LVT SLVT RVT} {
  puts $handle [format "%-19s %d (%.1f%%)" "$vt cells" [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $logic}]]
}
puts $handle [format "scan flops          %d, and %d flops off the chains" [dict get $counts scan] [dict get $counts plain]]
puts $handle [format "clock gates         %d" [dict get $counts gate]]
puts $handle [format "slices and macros   %d and %d" [dict get $counts slice] [dict get $counts macro]]
puts $handle [format "slice obstructions  %s" [expr {[llength $open_layers] ? "open on [llength $open_layers] layers" : "M1 to M6 closed over every slice above its pins"}]]
foreach line [concat $grid_lines $chain_lines] {
  puts $handle $line
}
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle

# Write the ten worst setup paths over all clocks
# report_checks sets the path format, and the paths are then sorted across the path groups.
report_checks -path_delay max -group_path_count 1 -fields {input_pins} -digits 1 > /dev/null
set ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
sta::redirect_file_begin ${report}_paths.txt
sta::report_path_ends [lrange $ends 0 9]
sta::redirect_file_end
if {[llength $failures] > 0} {
  utl::error FLW 931 "top report: [join $failures {; }]"
}
