# Top-level slices and macros

source $::env(OBJECTS_DIR)/top_floorplan.tcl
set block [ord::get_db_block]

# Check that the floorplan's keep-out is the halo that the rows are cut by
if {$top_halo != $::env(MACRO_ROWS_HALO_X) || $top_halo != $::env(MACRO_ROWS_HALO_Y)} {
  utl::error FLW 941 "top macros: the floorplan's halo $top_halo differs from MACRO_ROWS_HALO_X and _Y"
}

# Place the slices and the lookup macros
foreach placement $top_blocks {
  lassign $placement name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep the rows in front of the macro pins for the hold buffers of the macro inputs
# A soft blockage keeps global placement out, and legalization can still put repair buffers there.
foreach band $top_hold_bands {
  create_blockage -region $band -soft
}
puts "Top blocks: [llength $top_blocks] placed, [llength $top_hold_bands] hold bands"

# Block M1 to M6 over the slice edges that the slice's LEF leaves open, above its pins
# The LEF's obstructions stop a fraction of a micron inside the outline, and the top crosses the slices on M7 alone.
set pin_band [ord::microns_to_dbu 0.6]
set strips 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "dje_slice"} {
    continue
  }
  lassign [$inst getOrigin] x y
  set width [$master getWidth]
  set height [$master getHeight]
  foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set cover ""
    foreach obstruction [$master getObstructions] {
      if {[$obstruction getTechLayer] eq $layer
          && ($cover eq "" || [$obstruction getDX] * [$obstruction getDY] > [$cover getDX] * [$cover getDY])} {
        set cover $obstruction
      }
    }
    if {$cover eq ""} {
      set boxes [list [list 0 $pin_band $width $height]]
    } else {
      set boxes [list \
        [list 0 $pin_band [$cover xMin] $height] \
        [list [$cover xMax] $pin_band $width $height] \
        [list [$cover xMin] [$cover yMax] [$cover xMax] $height] \
        [list [$cover xMin] $pin_band [$cover xMax] [$cover yMin]]]
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x2 > $x1 && $y2 > $y1} {
        odb::dbObstruction_create $block $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        incr strips
      }
    }
  }
}
puts "Top blocks: $strips routing obstructions along the slice edges"
