# Largest clock pin slews at the registers
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DJE_SLEW_ODB) $::env(DJE_SLEW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew ne ""} { lappend slews [list $slew [get_full_name $pin]] }
}
set slews [lsort -real -decreasing -index 0 $slews]
puts "slew: [llength $slews] clock pins, largest over both corners:"
foreach item [lrange $slews 0 9] { puts "slew: $item" }
set over 0
foreach item $slews { if {[lindex $item 0] > 55.0} { incr over } }
puts "slew: $over pins over 55 ps"
