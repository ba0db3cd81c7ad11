# Timing repair on the routed database

# Read the routed level with its extracted parasitics at both corners
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Note every instance and its place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair setup, then hold, within the routed placement
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(DJE_ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Legalize only the new and resized cells
# With every cell free, legalization moved untouched neighbours, and the router then found pins that it could no
# longer reach (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net of a changed, added or moved instance
set touched {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend touched $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_timing: [llength $touched] instances resized, added or moved, [dict size $nets] nets to route again"

# Route the changed nets again
global_route -end_incremental
# An untouched pin can lose its access point once its neighbours have wires again (DRT-1231). The pins are read
# from this stage's log, their nets lose their wires, and routing starts again, up to three times.
set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]} break
  if {$attempt == 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set handle [open $log_file]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  foreach {line pin} $pins {
    set net [[$block findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_timing: routing [$net getName] again for $pin"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database where the final report expects the filled one
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
