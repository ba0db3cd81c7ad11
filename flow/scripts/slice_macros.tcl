# Slice macros

source $::env(OBJECTS_DIR)/slice_floorplan.tcl
set block [ord::get_db_block]

# Place the macros
foreach macro $slice_macros {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep the rows in front of the macro pins for the hold buffers of the macro inputs
# A soft blockage keeps global placement out, and legalization can still put repair buffers there.
foreach band $slice_hold_bands {
  create_blockage -region $band -soft
}
puts "Slice macros: [llength $slice_macros] placed, [llength $slice_hold_bands] hold bands"
