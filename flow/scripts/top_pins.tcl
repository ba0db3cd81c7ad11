# Top-level pins

source $::env(OBJECTS_DIR)/top_floorplan.tcl

# Place every pin on its edge in its planned order
foreach pin $top_pins {
  lassign $pin name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "Top pins: [llength $top_pins] placed"
