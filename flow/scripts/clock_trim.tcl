# Clock trim on the routed extraction

# The tree is balanced on the placement estimate, and once routed the latest leaf groups stand 20 to 40 ps after
# the median. Here the routed wires are extracted, and each group whose sinks arrive more than a given margin after
# the median gets its driver in SLVT, which has the same footprint and pins, so no wire changes. A round whose
# swaps cost hold at FF or setup at SS below what the database had is undone, and the trim stops there.
# Extraction rewrites the wires' encoding, and a database written after it failed sign-off's routing and DRC
# checks by the thousand, so this session writes only the list of swaps, which the final report's session applies
# (flow/scripts/clock_trim_apply.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set trim_spef [file join $::env(RESULTS_DIR) 6_trim.spef]
write_spef $trim_spef
read_spef $trim_spef

# Mean late arrival of each group, and the spread of every sink
proc trim_groups {block} {
  sta::worst_slack_cmd max
  set means {}
  set arrivals {}
  dict for {driver pins} [cts_sink_groups $block] {
    set sum 0.0
    foreach pin $pins {
      set arrival [cts_late_arrival $pin]
      lappend arrivals $arrival
      set sum [expr {$sum + $arrival}]
    }
    dict set means $driver [expr {$sum / [llength $pins]}]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set spread [list [lindex $arrivals 0] [lindex $arrivals [expr {$count * 2 / 100}]] \
    [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals [expr {$count * 98 / 100}]] [lindex $arrivals end]]
  return [list $means $spread]
}

# Read the level's constraints in one mode, keeping the extracted wires
proc trim_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set flow_directory [pwd]
  cd $::env(DJE_ROOT)
  source [expr {[info exists ::env(DJE_TOP_SDC)] ? $::env(DJE_TOP_SDC) : $::env(DJE_SLICE_SDC)}]
  cd $flow_directory
}

# Worst setup and hold in func, and hold in shift
proc trim_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  trim_mode shift
  set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  trim_mode func
  return [list $setup $hold $shift_hold]
}

proc trim_report {label spread slacks} {
  lassign $spread low p2 median p98 high
  lassign $slacks setup hold shift_hold
  puts [format "clock_trim: %s, late arrivals %.1f, 2%% %.1f, median %.1f, 98%% %.1f, %.1f ps; func setup %.1f ps, hold %.1f ps, shift hold %.1f ps" \
    $label $low $p2 $median $p98 $high $setup $hold $shift_hold]
}

# Swap the late groups' drivers to SLVT, a round at a time
set margin [expr {[info exists ::env(DJE_TRIM_MARGIN)] ? $::env(DJE_TRIM_MARGIN) : 8.0}]
trim_mode func
lassign [trim_groups $block] means spread
set slacks [trim_slacks]
trim_report "routed" $spread $slacks
lassign $slacks setup hold shift_hold
set setup_floor [expr {min(0.0, $setup)}]
set hold_floor [expr {min(1.0, $hold)}]
set shift_floor [expr {min(1.0, $shift_hold)}]
set swapped_total 0
set kept {}
for {set round 0} {$round < 3} {incr round} {
  set median [lindex $spread 2]
  set swapped {}
  dict for {driver mean} $means {
    if {$mean <= $median + $margin} continue
    set inst [$block findInst $driver]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> cell]} continue
    set faster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    lappend swapped [list $inst $master]
  }
  if {![llength $swapped]} break
  lassign [trim_groups $block] trial_means trial_spread
  set trial_slacks [trim_slacks]
  lassign $trial_slacks setup hold shift_hold
  if {$setup < $setup_floor || $hold < $hold_floor || $shift_hold < $shift_floor} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    puts [format "clock_trim: round %d undone, setup %.1f, hold %.1f, shift hold %.1f ps against %.1f, %.1f, %.1f ps" \
      $round $setup $hold $shift_hold $setup_floor $hold_floor $shift_floor]
    lassign [trim_groups $block] means spread
    set slacks [trim_slacks]
    break
  }
  set means $trial_means
  set spread $trial_spread
  set slacks $trial_slacks
  incr swapped_total [llength $swapped]
  foreach entry $swapped {
    lappend kept [[lindex $entry 0] getName] [[[lindex $entry 0] getMaster] getName]
  }
  trim_report "round $round, [llength $swapped] drivers in SLVT" $spread $slacks
}
trim_report "trimmed, $swapped_total drivers in SLVT" $spread $slacks
file delete $trim_spef

# Write the swaps
set handle [open $::env(RESULTS_DIR)/6_trim.txt w]
foreach {name master} $kept {
  puts $handle [list $name $master]
}
close $handle
puts "clock_trim: wrote $swapped_total swaps to $::env(RESULTS_DIR)/6_trim.txt"
