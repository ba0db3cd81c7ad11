# Top-level outline

# Describe the synthesized top for the floorplan generator
set block [ord::get_db_block]
set cell_area 0.0
set cell_count 0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
    continue
  }

  # Find the edge that holds the block's signal pins
  set pin_count [dict create west 0 east 0 south 0 north 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      dict incr pin_count west
    } elseif {[$box xMax] == [$master getWidth]} {
      dict incr pin_count east
    } elseif {[$box yMin] == 0} {
      dict incr pin_count south
    } elseif {[$box yMax] == [$master getHeight]} {
      dict incr pin_count north
    }
  }
  set pin_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $pin_count] 0]
  lappend blocks [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f, "pin_side": "%s"}} \
    [$inst getName] [$master getName] $width $height $pin_side]
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [format {{"name": "%s", "direction": "%s"}} [$bterm getName] [$bterm getIoType]]
}

set design_file $::env(OBJECTS_DIR)/top_design.json
set handle [open $design_file w]
puts $handle [format {{"cell_area": %.3f, "cell_count": %d, "blocks": [%s], "ports": [%s]}} \
  $cell_area $cell_count [join $blocks ", "] [join $ports ", "]]
close $handle

# Generate the floorplan
set floorplan_file $::env(OBJECTS_DIR)/top_floorplan.tcl
puts [exec python3 $::env(DJE_ROOT)/flow/scripts/top_floorplan.py --design $design_file \
  --config $::env(DJE_TOP_FLOORPLAN) --out $floorplan_file]
source $floorplan_file
unset -nocomplain ::env(CORE_UTILIZATION)
