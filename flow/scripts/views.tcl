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

# Write the views
# The model is written before any arrival is read in this session: written after the clock arrivals below had been
# read, at the early side too, the slice's output arcs came out 10 to 13 ps longer than its latest paths (res_valid
# at FF: 225.9 ps against 212.8 ps at the smallest load), while its input checks stayed the same.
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
# Write the output arcs from the block's own paths at this corner's check
# write_timing_model writes each output's arc from the latest path to it, without the derates, which the level that
# reads the view applies to the arc as to any cell. With DJE_VIEW_OUTPUT_ARCS "min" for a corner (the fast corner,
# where hold binds), each clock-to-output arc's rise and fall delay tables are moved so that, at the table's smallest
# load, they give the earliest path from a register of that clock to the output without the derates; with "max",
# the latest. The earliest path to an output can start from a register clocked well before the latest one, and a
# view of the latest path read up to 30 ps more hold slack at the slice's outputs than flat timing
# (runs/view_flat_difference.rst). Paths from the inputs are left out (their input delays are removed), and an
# output that no register of the arc's clock reaches keeps the arc as written. Transition tables stay as written.
if {[info exists ::env(DJE_VIEW_OUTPUT_ARCS)] && [dict exists $::env(DJE_VIEW_OUTPUT_ARCS) $corner]} {
  set role [dict get $::env(DJE_VIEW_OUTPUT_ARCS) $corner]
  if {$role ni {min max}} {
    error "views.tcl: DJE_VIEW_OUTPUT_ARCS gives $role for $corner, not min or max"
  }
  set handle [open $views/${name}_$corner.lib]
  set text [read $handle]
  close $handle
  # Each output pin's group, and in it each clock-to-output arc: the clock pin, the edge and the table
  proc view_pin_groups {text} {
    set groups {}
    set starts [regexp -all -inline -indices {\n\s*(?:pin|bus)\("[^"]+"\)} $text]
    for {set i 0} {$i < [llength $starts]} {incr i} {
      set first [lindex $starts $i 0]
      set last [expr {$i + 1 < [llength $starts] ? [lindex $starts [expr {$i + 1}] 0] - 1 : [string length $text] - 1}]
      lappend groups [list $first $last]
    }
    return $groups
  }
  set arc_pattern {timing\(\) \{\s*related_pin : "([^"]+)";\s*timing_type : rising_edge;\s*cell_(rise|fall)\(\w+\) \{\s*index_1\("\s*([-0-9.]+)}
  set loads {}
  foreach group [view_pin_groups $text] {
    set body [string range $text {*}$group]
    if {![regexp {\n\s*pin\("([^"]+)"\)\s*\{\s*direction : output;} $body -> pin]} continue
    foreach {whole clock_pin edge load} [regexp -all -inline $arc_pattern $body] {
      dict set loads $pin $load
    }
  }
  if {![dict size $loads]} {
    error "views.tcl: no clock-to-output arc found in ${name}_$corner.lib"
  }
  unset_timing_derate
  foreach port [get_ports -filter "direction == input" *] {
    unset_input_delay $port
  }
  dict for {pin load} $loads {
    set_load $load [get_ports $pin]
  }
  set outputs [get_ports [dict keys $loads]]
  # Arrival at each output for each launching clock and edge, from the path reports (the report's actual delay)
  set arrivals {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} continue
    set clock_pin [get_full_name [lindex $sources 0]]
    foreach edge {rise fall} {
      set file [file join $views ${name}_${corner}_outputs.rpt]
      report_checks -from $clock -${edge}_to $outputs -path_delay $role -format end -group_path_count 100000 \
        -endpoint_path_count 1 -digits 5 > $file
      set handle [open $file]
      foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required actual slack]} {
          dict set arrivals [list $pin $clock_pin $edge] $actual
        } elseif {[regexp {\(output\)} $line]} {
          close $handle
          error "views.tcl: cannot read the output arrival line: $line"
        }
      }
      close $handle
      file delete $file
    }
  }
  set count 0
  set moved {}
  set moves {}
  set out {}
  set position 0
  foreach group [view_pin_groups $text] {
    lassign $group first last
    lappend out [string range $text $position [expr {$first - 1}]]
    set body [string range $text $first $last]
    set position [expr {$last + 1}]
    if {[regexp {\n\s*pin\("([^"]+)"\)\s*\{\s*direction : output;} $body -> pin]} {
      set pieces {}
      set from 0
      foreach range [regexp -all -inline -indices {timing\(\) \{\s*related_pin : "[^"]+";\s*timing_type : rising_edge;.*?\n\s*\}\s*\n\s*\}} $body] {
        lassign $range arc_first arc_last
        set arc [string range $body $arc_first $arc_last]
        regexp {related_pin : "([^"]+)"} $arc -> clock_pin
        foreach edge {rise fall} {
          set key [list $pin $clock_pin $edge]
          if {![dict exists $arrivals $key]} continue
          set table_pattern "(cell_${edge}\\(\\w+\\) \\\x7b\\s*index_1\\(\"\[^\"\]+\"\\);\\s*values\\(\")(\[^\"\]+)(\")"
          if {![regexp $table_pattern $arc -> head values tail]} continue
          set values [split $values ,]
          set delta [expr {[dict get $arrivals $key] - [string trim [lindex $values 0]]}]
          set values [join [lmap value $values {format %.5f [expr {[string trim $value] + $delta}]}] ,]
          regsub $table_pattern $arc "\\1$values\\3" arc
          lappend moved $delta
          lappend moves [list $delta $pin $clock_pin $edge]
          incr count
        }
        append pieces [string range $body $from [expr {$arc_first - 1}]] $arc
        set from [expr {$arc_last + 1}]
      }
      set body "$pieces[string range $body $from end]"
    }
    lappend out $body
  }
  lappend out [string range $text $position end]
  if {!$count} {
    error "views.tcl: no output arc of ${name}_$corner.lib was written from the $role paths"
  }
  set handle [open $views/${name}_$corner.lib w]
  puts -nonewline $handle [join $out ""]
  close $handle
  puts [format "Views: %d clock-to-output tables of %d outputs written from the %s paths, moved by %+.1f to %+.1f ps" \
    $count [dict size $loads] $role [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
  set moves [lsort -real -index 0 $moves]
  foreach move [concat [lrange $moves 0 2] [lrange $moves end-2 end]] {
    puts [format "Views:   %+.1f ps at %s from %s, %s" {*}$move]
  }
}
puts "Views: wrote ${name}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "Views: wrote $name.lef"
}
