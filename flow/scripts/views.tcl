# Timing and physical views of a level

# Read the database with the Liberty of this corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(DJE_CORNER)
set odb $::env(DJE_VIEW_ODB)
set name $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Views: $corner view of $name from $::env(DJE_VIEW_STAGE)"

# Read the constraints without their port drivers
# write_timing_model counts a driver's delay into every arc of the view, so set_driving_cell is skipped here.
rename set_driving_cell dje_set_driving_cell
proc set_driving_cell {args} {}
set flow_directory [pwd]
cd $::env(DJE_ROOT)
read_sdc $::env(DJE_VIEW_SDC)
cd $flow_directory
rename set_driving_cell {}
rename dje_set_driving_cell set_driving_cell

# Take the routed parasitics where they exist, and the clock tree once it is built
# Sign-off's extraction of this corner comes first, because the flow writes one SPEF for every corner.
set spef [file rootname $odb].spef
if {[info exists ::env(DJE_VIEW_SPEF_DIR)] && [file exists $::env(DJE_VIEW_SPEF_DIR)/$corner.spef]} {
  set spef $::env(DJE_VIEW_SPEF_DIR)/$corner.spef
}
if {[file exists $spef]} {
  read_spef $spef
  puts "Views: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "Views: parasitics estimated from the placement"
}
if {[regexp {^([0-9])_} $::env(DJE_VIEW_STAGE) -> stage] && $stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
set views $::env(DJE_VIEW_DIR)
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
puts "Views: wrote ${name}_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  puts "Views: wrote $name.lef"
}
