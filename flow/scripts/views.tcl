# Timing and physical views of a level

# Read the database with the Liberty of this corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(DJE_CORNER)
set odb $::env(DJE_VIEW_ODB)
set name $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Views: $corner view of $name from $::env(DJE_VIEW_STAGE)"

# Read the constraints without their port drivers
# write_timing_model counts a driver's delay into every arc of the view, so set_driving_cell is skipped here.
rename set_driving_cell dje_set_driving_cell
proc set_driving_cell {args} {}
set flow_directory [pwd]
cd $::env(DJE_ROOT)
read_sdc $::env(DJE_VIEW_SDC)
cd $flow_directory
rename set_driving_cell {}
rename dje_set_driving_cell set_driving_cell

# Take the routed parasitics where they exist, and the clock tree once it is built
# Sign-off's extraction of this corner comes first, because the flow writes one SPEF for every corner.
set spef [file rootname $odb].spef
if {[info exists ::env(DJE_VIEW_SPEF_DIR)] && [file exists $::env(DJE_VIEW_SPEF_DIR)/$corner.spef]} {
  set spef $::env(DJE_VIEW_SPEF_DIR)/$corner.spef
}
if {[file exists $spef]} {
  read_spef $spef
  puts "Views: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "Views: parasitics estimated from the placement"
}
if {[regexp {^([0-9])_} $::env(DJE_VIEW_STAGE) -> stage] && $stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Drive the clock pin with the slew that the top delivers at this corner
# The top puts a strong buffer next to each slice's clock pin, so the views and the top's balancing take the
# slice's latency at that slew and not at the ideal edge of an undriven port.
if {[info exists ::env(DJE_VIEW_CLOCK_SLEW)] && [dict exists $::env(DJE_VIEW_CLOCK_SLEW) $corner]} {
  set_input_transition [dict get $::env(DJE_VIEW_CLOCK_SLEW) $corner] [get_ports clk]
  puts "Views: clk driven with a slew of [dict get $::env(DJE_VIEW_CLOCK_SLEW) $corner] ps"
}

# Give the data inputs the edge that the view is written for
# The view's setup and hold checks are single values, taken at this slew. The slow view takes the slowest edge
# that the top may deliver and the fast one an ideal edge, so that both stay on the safe side, and every input
# pin of the view carries that slowest edge as its max_transition.
if {[info exists ::env(DJE_VIEW_INPUT_SLEW)] && [dict exists $::env(DJE_VIEW_INPUT_SLEW) $corner]} {
  set data_inputs [get_ports -filter "direction == input && name != clk" *]
  set_input_transition [dict get $::env(DJE_VIEW_INPUT_SLEW) $corner] $data_inputs
  puts "Views: data inputs driven with a slew of [dict get $::env(DJE_VIEW_INPUT_SLEW) $corner] ps"
}

# Write the late and early arrival of clk at the flops and macro clock pins
# The top balances its own registers to the mean late arrival.
sta::worst_slack_cmd max
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
}
if {![llength $late]} {
  error "views.tcl: no clock arrival at the registers of $name"
}
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$late]] / [llength $late]}]
set latency [open $::env(DJE_VIEW_DIR)/${name}_clock_$corner.txt w]
puts $latency [format "late_mean %.1f\nlate_min %.1f\nlate_max %.1f\nearly_min %.1f\nsinks %d" $mean \
  [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [llength $late]]
close $latency
puts [format "Views: clk late arrival %.1f to %.1f ps, mean %.1f ps, at %d sinks" [tcl::mathfunc::min {*}$late] \
  [tcl::mathfunc::max {*}$late] $mean [llength $late]]

# Write the views
set views $::env(DJE_VIEW_DIR)
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if {[info exists ::env(DJE_VIEW_MAX_TRANSITION)]} {
  set handle [open $views/${name}_$corner.lib]
  set text [read $handle]
  close $handle
  set count [regsub -all {\n(\s*)direction : input;} $text \
    "\n\\1direction : input;\n\\1max_transition : $::env(DJE_VIEW_MAX_TRANSITION);" text]
  set handle [open $views/${name}_$corner.lib w]
  puts -nonewline $handle $text
  close $handle
  puts "Views: max_transition $::env(DJE_VIEW_MAX_TRANSITION) ps on $count input pins and buses"
}
# Give the input checks the derates that write_timing_model leaves out
# write_timing_model writes each check from the slice's paths without the constraints' derates (a view written with
# and one written without them are the same), so the views read 7 to 40 ps more setup slack at the slice inputs
# than flat timing (runs/eco_view_corrections.rst). For each data input, the slack at the pin with an input delay
# of 0 on its own clock is read with the derates and again without them; the difference, for each edge, is added
# to the pin's setup and hold values (DJE_VIEW_DERATED_CHECKS). An input's clock is the start clock of its worst
# path under the level's own constraints, so that a level with two clocks, as the top, gets each input's checks on
# its own clock; an input that starts no path, or only an unclocked one (the reset), is left as written.
if {[info exists ::env(DJE_VIEW_DERATED_CHECKS)] && $::env(DJE_VIEW_DERATED_CHECKS)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set data_inputs {}
  set clocked {}
  set unclocked {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] in $clock_ports} continue
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set start_clock [expr {[llength $paths] ? [get_property [lindex $paths 0] startpoint_clock] : ""}]
    if {$start_clock in {"" NULL}} {
      lappend unclocked [get_full_name $port]
      continue
    }
    lappend data_inputs $port
    dict lappend clocked [get_full_name $start_clock] $port
  }
  if {![llength $data_inputs]} {
    error "views.tcl: no data input of $name starts a path"
  }
  dict for {clock ports} $clocked {
    set_input_delay 0 -clock [get_clocks $clock] $ports
    puts "Views: [llength $ports] data inputs on $clock"
  }
  if {[llength $unclocked]} {
    puts "Views: [llength $unclocked] inputs start no clocked path and keep their checks as written: [lrange $unclocked 0 9]"
  }
  proc view_slacks {ports} {
    set slacks {}
    foreach port $ports {
      set name [get_full_name $port]
      foreach key {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        dict set slacks $name $key [get_property $port $key]
      }
    }
    return $slacks
  }
  set derated [view_slacks $data_inputs]
  unset_timing_derate
  set plain [view_slacks $data_inputs]
  set handle [open $views/${name}_$corner.lib]
  set text [read $handle]
  close $handle
  set count 0
  set out {}
  set position 0
  foreach {whole start} [regexp -all -inline -indices {\n\s*pin\("([^"]+)"\)} $text] {
    set pin [string range $text {*}$start]
    lappend out [string range $text $position [lindex $whole 1]]
    set position [expr {[lindex $whole 1] + 1}]
    if {![dict exists $derated $pin]} continue
    # The pin's group reaches to the next pin or bus
    set rest [string range $text $position end]
    if {[regexp -indices {\n\s*(pin|bus)\(} $rest next]} {
      set body [string range $rest 0 [lindex $next 0]-1]
    } else {
      set body $rest
    }
    set length [string length $body]
    foreach {kind role} {setup max hold min} {
      foreach edge {rise fall} {
        set a [dict get $derated $pin slack_${role}_$edge]
        set b [dict get $plain $pin slack_${role}_$edge]
        if {![string is double -strict $a] || ![string is double -strict $b]} continue
        set delta [expr {$b - $a}]
        if {$delta <= 0} continue
        set pattern "(timing_type : ${kind}_rising;.*?${edge}_constraint\\(scalar\\) \\\x7b\\s*values\\(\")(\[-0-9.\]+)(\")"
        if {[regexp $pattern $body -> head value tail]} {
          regsub $pattern $body "\\1[format %.5f [expr {$value + $delta}]]\\3" body
          incr count
        }
      }
    }
    lappend out $body
    set position [expr {$position + $length}]
  }
  lappend out [string range $text $position end]
  set handle [open $views/${name}_$corner.lib w]
  puts -nonewline $handle [join $out ""]
  close $handle
  if {!$count} {
    error "views.tcl: no input check of ${name}_$corner.lib was given the derates"
  }
  puts "Views: $count input checks given the derates"
}
puts "Views: wrote ${name}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "Views: wrote $name.lef"
}
