# Slice pins

source $::env(OBJECTS_DIR)/slice_floorplan.tcl

# Place every pin on the south edge in its planned order
foreach pin $slice_pins {
  lassign $pin name layer x width
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$slice_pin_length / 2}]] \
    -pin_size [list $width $slice_pin_length]
}
puts "Slice pins: [llength $slice_pins] placed on the south edge"
