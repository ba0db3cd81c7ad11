# Slice outline

# Describe the synthesized slice for the floorplan generator
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
    continue
  }

  # Find the edge that holds the macro's signal pins
  set pin_left 0
  set pin_right 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      incr pin_left
    } elseif {[$box xMax] == [$master getWidth]} {
      incr pin_right
    }
  }
  set pin_side [expr {$pin_left >= $pin_right ? "west" : "east"}]
  lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f, "pin_side": "%s"}} \
    [$inst getName] [$master getName] $width $height $pin_side]
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}

set design_file $::env(OBJECTS_DIR)/slice_design.json
set handle [open $design_file w]
puts $handle [format {{"cell_area": %.3f, "cell_count": %d, "macros": [%s], "ports": [%s]}} \
  $cell_area $cell_count [join $macros ", "] [join $ports ", "]]
close $handle

# Generate the floorplan
set floorplan_file $::env(OBJECTS_DIR)/slice_floorplan.tcl
puts [exec python3 $::env(DJE_ROOT)/flow/scripts/floorplan.py --design $design_file \
  --config $::env(DJE_FLOORPLAN_CONFIG) --out $floorplan_file]
source $floorplan_file
unset -nocomplain ::env(CORE_UTILIZATION)
