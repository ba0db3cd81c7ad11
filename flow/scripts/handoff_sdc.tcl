# Constraints of one mode for hand-off

# Read the routed level at SS
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(DJE_VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(DJE_VIEW_SPEF_DIR)/SS.spef

# Read the mode's constraints against the built tree
# The port budgets count from the mean clock arrival at the port registers, so the written SDC holds the
# resolved delays and needs no script of the project's.
set ::env(SIGNOFF_MODE) $::env(DJE_MODE)
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(DJE_ROOT)
read_sdc $::env(DJE_VIEW_SDC)
cd $flow_directory
write_sdc -digits 3 $::env(DJE_SDC_OUT)
puts "Hand-off: wrote $::env(DJE_SDC_OUT) for mode $::env(DJE_MODE)"
