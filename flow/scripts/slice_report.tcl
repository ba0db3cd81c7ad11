# Slice placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DJE_REPORT_ODB) $::env(DJE_REPORT_SDC)
estimate_parasitics -placement
set report $::env(DJE_REPORT)
set block [ord::get_db_block]

# Count the cells by kind and Vt
set counts [dict create logic 0 physical 0 macro 0 LVT 0 SLVT 0 RVT 0 scan 0 plain 0 gate 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts logic
  regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt
  dict incr counts [dict get {L LVT SL SLVT R RVT} $vt]
  if {[string match SDFH* $name]} {
    dict incr counts scan
  } elseif {[string match DFF* $name]} {
    dict incr counts plain
  } elseif {[string match ICG* $name]} {
    dict incr counts gate
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

# Write the summary
set handle [open ${report}_summary.txt w]
set logic [dict get $counts logic]
puts $handle "Slice placement at [file tail $::env(DJE_REPORT_ODB)], corner $::env(CORNER), mode flow"
puts $handle [format "outline             %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
puts $handle [format "worst setup slack   %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "total setup slack   %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "worst hold slack    %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "standard cell area  %.1f um2" $cell_area]
puts $handle [format "macro area          %.1f um2" $macro_area]
puts $handle [format "utilization         %.1f%% of the core less the macros, taps and repair buffers included" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $handle [format "logic cells         %d, and %d tap cells" $logic [dict get $counts physical]]
foreach vt {LVT SLVT RVT} {
  puts $handle [format "%-19s %d (%.1f%%)" "$vt cells" [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $logic}]]
}
puts $handle [format "scan flops          %d, and %d flops off the chains" [dict get $counts scan] [dict get $counts plain]]
puts $handle [format "clock gates         %d" [dict get $counts gate]]
puts $handle [format "macros              %d" [dict get $counts macro]]
close $handle

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {input_pins} \
  -digits 1 > ${report}_paths.txt
