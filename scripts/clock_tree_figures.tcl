# Clock tree figures

# Load the design and find the arrivals
source [file join [file dirname [info script]] flat_timing.tcl]
sta::worst_slack_cmd max

# Gather the flop and macro clock pins
# The register file's write clock has no clock-to-output arc, so it is not among the registers' clock pins.
set sinks [all_registers -clock_pins]
foreach name $::env(FLAT_TYPICAL_ONLY) {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        lappend sinks $pin
      }
    }
  }
}

# Write the late and early arrival of each pin
set table [open $::env(FLAT_SINKS) w]
set written {}
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[dict exists $written $name]} continue
  dict set written $name 1
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set arrivals {}
  foreach side {max min} {
    dict for {key seconds} [::clock_arrival::edges $vertex $edge $side] {
      dict lappend arrivals [lindex $key 0] $side [sta::time_sta_ui $seconds]
    }
  }
  if {![dict size $arrivals]} {
    puts $table "[level_of $name]\t$name\tnone\t-\t-"
  }
  dict for {clock times} $arrivals {
    set late [lmap {side time} $times { if {$side ne "max"} continue; set time }]
    set early [lmap {side time} $times { if {$side ne "min"} continue; set time }]
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f" [level_of $name] $name $clock \
      [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
  }
}
close $table
puts "flat: wrote [dict size $written] clock pins to $::env(FLAT_SINKS)"

# Count the cells that drive the clock network
foreach level [dict keys $cells] {
  dict set clock_cells $level {buffers 0 inverters 0 gates 0}
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set kind [expr {[get_property $inst is_buffer] ? "buffers" : [get_property $inst is_inverter] ? "inverters" :
                  [get_property $inst is_clock_gate] ? "gates" : ""}]
  if {$kind eq ""} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      dict with clock_cells [level_of [get_full_name $inst]] { incr $kind }
      break
    }
  }
}
dict for {level counts} $clock_cells {
  puts "clock_cells $level [dict get $counts buffers] [dict get $counts inverters] [dict get $counts gates]"
}
puts "flat: done"
