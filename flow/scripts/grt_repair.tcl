# Repair after global routing

set block [ord::get_db_block]
source $::env(DJE_ROOT)/flow/scripts/mode_repair.tcl
set ::mode_parasitics -global_routing
if {[info exists ::env(DJE_TOP_SDC)]} {
  set level top
  set level_sdc $::env(DJE_TOP_SDC)
} else {
  set level slice
  set level_sdc $::env(DJE_SLICE_SDC)
}

# Repair slew and capacitance with no case analysis
# repair_design leaves a net alone that case analysis holds constant, so the scan enable nets kept edges of up to
# 460 ps at SS, which sign-off reports in both modes.
proc grt_electrical_repair {label} {
  foreach port {scan_en test_mode rst_n} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
    }
  }
  estimate_parasitics -global_routing
  set slew_margin [expr {[env_var_exists_and_non_empty SLEW_MARGIN] ? $::env(SLEW_MARGIN) : 20}]
  set cap_margin [expr {[env_var_exists_and_non_empty CAP_MARGIN] ? $::env(CAP_MARGIN) : 10}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  puts "$label: electrical repair done"
}
grt_electrical_repair ${level}_grt

# Repair setup and hold in the sign-off modes
# Buffer removal is held off, because it took out the buffer that the electrical repair had put on the slice pin
# replay_enable and left its 233 ps edge.
proc grt_timing_repair {sdc label} {
  set ::env(SKIP_BUFFER_REMOVAL) 1
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  mode_repair $sdc $label
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
grt_timing_repair $level_sdc ${level}_grt

# Repair the edges that the timing repair left, and repair timing once more
# The nets that the first pass buffered are routed again after it, and on the global route some 30 of them break
# their limit again; buffering them cost 22 ps of setup, which the last timing pass takes back.
grt_electrical_repair ${level}_grt
grt_timing_repair $level_sdc ${level}_grt
mode_constraints $level_sdc func
check_placement -verbose
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
