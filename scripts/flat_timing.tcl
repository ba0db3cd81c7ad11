# Flat timing session

# Name the level of an instance or pin
proc level_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> copy]} {
    return $copy
  }
  return $::env(FLAT_DESIGN)
}

# Read the libraries of one corner
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
puts "flat: read [llength $::env(FLAT_LIBERTY)] libraries"

# Link the levels
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)

# Count the cells of each level
# A cell that no library defines is linked as an empty box, which would hide its paths, so it stops the run.
set unbound {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set name [get_full_name $inst]
  dict incr cells [level_of $name]
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend unbound "$name ([get_property $inst ref_name])"
  }
}
dict for {level count} $cells {
  puts "flat: level $level has $count cells"
}
if {[llength $unbound]} {
  error "no library cell for [llength $unbound] cells, such as [lrange $unbound 0 4]"
}

# Stop after the link when only the link is checked
if {[info exists ::env(FLAT_STOP_AFTER)] && $::env(FLAT_STOP_AFTER) eq "link"} {
  puts "flat: done"
  exit 0
}

# Annotate the parasitics
read_spef $::env(FLAT_SPEF)
foreach copy $::env(FLAT_COPIES) {
  read_spef -path $copy $::env(FLAT_COPY_SPEF)
}
puts "flat: read the parasitics"

# Read the constraints from the project's root
# Setting clock_tree_built makes the port budgets count from the propagated mean arrival, as at sign-off.
set ::clock_tree_built 1
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate every typical-only macro by 10%
# The top's constraints derate only the top's own macro because the slice views have every corner. Flat, the
# macros inside the slice copies are timed from their typical view too, so they get the slice's derate.
foreach name $::env(FLAT_TYPICAL_ONLY) {
  set macro_cells [get_lib_cells -quiet */$name]
  if {[llength $macro_cells]} {
    set_timing_derate -early 0.90 -cell_delay $macro_cells
    set_timing_derate -late 1.10 -cell_delay $macro_cells
  }
}
puts "flat: read $::env(FLAT_SDC) in mode $::env(SIGNOFF_MODE)"

# Name the port budgets' reference pins, with the late and early arrival of their rising edge at this corner
# The top's timing ECO round counts the budgets of clk from this arrival (eco/eco_steps.tcl, eco_flat_reference_pin).
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "flat: port budgets of $clock count from $pin"
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set arrival {}
  foreach side {max min} {
    dict for {found seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $found 0] eq $clock && [lindex $found 2] eq "rise"} {
        dict set arrival $side [sta::time_sta_ui $seconds]
      }
    }
  }
  if {[dict size $arrival] != 2} {
    error "no late and early arrival of $clock at the reference pin $pin"
  }
  puts [format "reference %s %s %.3f %.3f" $clock $pin [dict get $arrival max] [dict get $arrival min]]
}

# Stop here when the clock tree figures source this session
if {[info exists ::env(FLAT_STOP_AFTER)] && $::env(FLAT_STOP_AFTER) eq "constraints"} {
  return
}

# Write the worst paths
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
report_parasitic_annotation >> $report
puts "flat: wrote $report"

# Check for unclocked and unconstrained pins
# Ports without external delay are left out because the top bounds the asynchronous rst_n by set_max_delay alone.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $::env(FLAT_CHECKS)

# Print the figures
foreach {check side} {setup max hold min} {
  puts "figure ${check}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]"
  puts "figure ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]"
  puts "figure ${check}_violators [sta::endpoint_violation_count $side]"
}

# Print the worst slack through each pin group of the slice copies
# Every search through a group meets the clk and hclk crossings, whose set_max_delay leaves the two clocks without a
# common period, so warning 1010 is held back for these searches alone.
if {[info exists ::env(FLAT_PIN_GROUPS)]} {
  suppress_msg 1010
  set handle [open $::env(FLAT_PIN_GROUPS)]
  foreach line [split [read -nonewline $handle] \n] {
    lassign $line copy label direction
    set names [lmap pin [lrange $line 3 end] { string cat $copy/ $pin }]
    set pins [get_pins -quiet $names]
    if {[llength $pins] != [llength $names]} {
      error "found [llength $pins] of the [llength $names] pins of group $label at $copy"
    }
    set worst {}
    foreach side {max min} {
      set slacks [lmap end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        get_property $end slack
      }]
      lappend worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    }
    puts "group $copy $label $direction [llength $pins] [join $worst]"
  }
  close $handle
  unsuppress_msg 1010
  puts "flat: timed the pin groups"
}
puts "flat: done"
