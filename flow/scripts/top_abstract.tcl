# Slice abstract for the top

# Read the slice's database with the Liberty of this corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output.
set corner $::env(DJE_CORNER)
set odb $::env(DJE_SLICE_ODB)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl
puts "Slice abstract: $corner view of $::env(DJE_SLICE_STAGE)"

# Read the slice's constraints without their port drivers
# write_timing_model counts a driver's delay into every arc of the view, so set_driving_cell is skipped here.
rename set_driving_cell dje_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(DJE_ROOT)/constraints/dje_slice.sdc
rename set_driving_cell {}
rename dje_set_driving_cell set_driving_cell

# Take the routed parasitics where they exist, and the clock tree once it is built
set spef [file rootname $odb].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^([0-9])_} $::env(DJE_SLICE_STAGE) -> stage] && $stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the views
set abstract $::env(DJE_ABSTRACT)
write_timing_model -library_name dje_slice_$corner $abstract/dje_slice_$corner.lib
puts "Slice abstract: wrote dje_slice_$corner.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract/dje_slice.lef
  puts "Slice abstract: wrote dje_slice.lef"
}
