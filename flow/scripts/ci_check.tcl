# Slice placement checks

# Each check prints one line 'CHECK name PASS|FAIL detail', which ci_check.py reads. The SDC is the committed one,
# read in the mode that SIGNOFF_MODE names (the flow's own mode without it).
proc check_result {name failures detail} {
  if {$failures == 0} {
    puts "CHECK $name PASS $detail"
  } else {
    puts "CHECK $name FAIL $detail"
  }
}

# Load the design and its constraints
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DJE_CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "SDC_BEGIN"
read_sdc $::env(DJE_CHECK_SDC)
puts "SDC_END"

# Check the constraints
puts "SETUP_BEGIN"
check_setup -verbose
puts "SETUP_END"

# Check shift again with scan_en free
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift every register behind a
# gate reads as unclocked. With the case analysis taken off, the shift period and budgets must still cover all.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "SETUP_FREE_BEGIN"
  check_setup -verbose
  puts "SETUP_FREE_END"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the macros
set failures 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    puts "macro $name is outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MY}} {
    puts "macro $name has orientation [$inst getOrient]"
    incr failures
  }

  # The signal pins must sit on M4 tracks and face at least 10 um of open core, clear of other macros
  set pin_x 0
  set pin_count 0
  set off_track 0
  set track [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pin_count
    if {[lsearch -sorted -integer $track [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] < 0} {
      incr off_track
    }
  }
  set pin_x [expr {$pin_x / max($pin_count, 1)}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set open_from [$core xMin]
    set open_to [$box xMin]
  } else {
    set open_from [$box xMax]
    set open_to [$core xMax]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$box yMax] <= [$other_box yMin]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set open_from [expr {max($open_from, [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set open_to [expr {min($open_to, [$other_box xMin])}]
    }
  }
  if {$open_to - $open_from < [ord::microns_to_dbu 10]} {
    puts "macro $name has its pins facing [ord::dbu_to_microns [expr {$open_to - $open_from}]] um of open core"
    incr failures
  }
  if {$off_track > 0} {
    puts "macro $name has $off_track pins off the M4 tracks"
    incr failures
  }

  # No other macro and no row may come within the halo
  set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] + $halo && [$box xMin] < [$other_box xMax] + $halo
        && [$other_box yMin] < [$box yMax] + $halo && [$box yMin] < [$other_box yMax] + $halo} {
      puts "macro $name is within the halo of [$other getName]"
      incr failures
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax]
        && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      incr rows
    }
  }
  if {$rows > 0} {
    puts "macro $name overlaps $rows rows"
    incr failures
  }
}
check_result macros [expr {$failures + ([llength $macros] == 0)}] "[llength $macros] macros"

# Check the supplies
set failures 0
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
    puts "supply net $name is missing or not a special $type net"
    incr failures
    continue
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        lappend pin_layers [[$pin_box getTechLayer] getName]
      }
    }
  }
  if {[lsort -unique $pin_layers] ne "M6"} {
    puts "supply net $name has pins on [lsort -unique $pin_layers], not on M6 alone"
    incr failures
  }
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    puts "supply net $name: $message"
    incr failures
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr unconnected
    }
  }
}
check_result supply [expr {$failures + $unconnected}] "$unconnected supply pins unconnected"

# Check the pins
# Every signal pin is on the south edge, on M3 or M5, and no M5 pin is in line with a strap that would block its
# escape to the north.
set failures 0
set pin_count 0
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire_box [$swire getWires] {
      if {![$wire_box isVia] && [[$wire_box getTechLayer] getName] eq "M5"
          && [$wire_box yMin] < [$core yMin] + [ord::microns_to_dbu 1]} {
        lappend straps [list [$wire_box xMin] [$wire_box xMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    puts "pin [$bterm getName] is not placed"
    incr failures
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[$pin_box yMin] != [$die yMin] || $layer ni {M3 M5}} {
    puts "pin [$bterm getName] is on $layer away from the south edge"
    incr failures
  }
  if {$layer eq "M5"} {
    foreach strap $straps {
      if {[$pin_box xMin] < [lindex $strap 1] && [lindex $strap 0] < [$pin_box xMax]} {
        puts "pin [$bterm getName] is in line with an M5 strap that reaches the south edge"
        incr failures
      }
    }
  }
}
check_result pins $failures "$pin_count signal pins"

# Check the scan chains
# Trace each chain from scan_in through scan flops to scan_out, looking through buffers and inverters that repair
# put on the way. Every scan flop must be on exactly one chain.
proc chain_successors {net tail} {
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

set failures 0
set chained {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
for {set chain 0} {$chain < 4} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    puts "chain $chain has no scan_in or scan_out port"
    incr failures
    continue
  }
  set net [$head getNet]
  set length 0
  set last ""
  set reached 0
  while {1} {
    set next [chain_successors $net $tail]
    if {[llength $next] != 1} {
      puts "chain $chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    if {$next eq $tail} {
      set reached 1
      break
    }
    if {[dict exists $chained $next]} {
      puts "chain $chain meets [$next getName] a second time"
      break
    }
    dict set chained $next $chain
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached} {
    incr failures
  } elseif {$last ne "" && [string match *first_stage* [$last getName]]} {
    puts "chain $chain ends on the synchronizer stage [$last getName]"
    incr failures
  }
  puts "chain $chain: $length flops"
}
if {[dict size $chained] != $scan_flops} {
  puts "[dict size $chained] of $scan_flops scan flops are on the chains"
  incr failures
}
check_result chains $failures "[dict size $chained] scan flops on 4 chains"

puts "CHECKS_DONE"
