# Sign-off's timing of a routed level, for the decision whether the repair after routing runs
#
# Reads the routed database with sign-off's parasitics and the func constraints at the repair's period, as the
# round does, and writes the worst setup slack at SS with sign-off's port budgets and with the budgets counted from
# the mean clock arrival over every level (flat timing's), the worst hold slack at FF, and the slew and capacitance
# violations, to DJE_TIMING_SUMMARY for flow/scripts/needs_repair.py. The flow's own final report read +13.3 ps of
# setup on signoff_run13's top where sign-off read -3.2 ps, so the decision is not taken on it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(DJE_ROOT)/eco/eco_steps.tcl
set summary $::env(DJE_TIMING_SUMMARY)
file delete $summary

# Twice, since the budgets' reference register is chosen from the clock arrivals (eco/top_round.tcl)
foreach pass {1 2} {
  eco_constraints func
  eco_parasitics
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -violators > /dev/null
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
eco_report "sign-off's budgets"
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

# Only the top has the slices' registers behind views
set flat $setup
if {[llength [get_cells -quiet -filter "ref_name == dje_slice" *]]} {
  set ::dje_clk_reference_pin [eco_flat_reference_pin]
  eco_constraints func
  eco_parasitics
  set flat [sta::time_sta_ui [sta::worst_slack_cmd max]]
  eco_report "budgets from the mean over every level"
  report_checks -path_delay max -corner slow -format end -group_path_count 5
  unset ::dje_clk_reference_pin
}

set handle [open $summary w]
puts $handle [format "worst setup slack slow %.1f ps" $setup]
puts $handle [format "worst setup slack slow over every level %.1f ps" $flat]
puts $handle [format "worst hold slack fast %.1f ps" $hold]
puts $handle "slew violations $slew"
puts $handle "capacitance violations $capacitance"
close $handle
puts "eco: wrote $summary"
