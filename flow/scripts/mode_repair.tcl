# Timing repair in the sign-off modes

# Read a level's constraints in one mode
# Sourcing the constraints again after the tree also moves the port budgets to the tree's mean arrival.
proc mode_constraints {sdc mode} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set flow_directory [pwd]
  cd $::env(DJE_ROOT)
  source $sdc
  cd $flow_directory
  estimate_parasitics [expr {[info exists ::mode_parasitics] ? $::mode_parasitics : "-placement"}]
}

# Repair hold in shift, then setup and hold in func, and report shift hold again
# func is the mode that the later stages time and write out. The shift paths (scan in to scan flop) are held off
# in func by the case analysis on scan_en, so their hold is repaired on its own first.
proc mode_repair {sdc label} {
  mode_constraints $sdc shift
  puts "$label: shift hold before repair [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  mode_constraints $sdc func
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_timing_helper
  mode_constraints $sdc shift
  puts "$label: shift hold after repair [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  mode_constraints $sdc func
}
