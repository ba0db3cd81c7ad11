# The router's checker on a round's start database, which the check of its routing compares with

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(DJE_ROOT)/eco/eco_steps.tcl
set report $::env(DJE_ECO_MORE_NETS).start
file delete $report
drt::check_drc -output_file $report
puts "eco: check_drc on the start database: [llength [eco_read_markers $report]] markers"
