# Top repair after global routing
# The repair of both levels (grt_repair.tcl), then useful skew at the registers that it leaves under zero
# (useful_skew.tcl), and one more timing pass where the skew cells went in.
source $::env(DJE_ROOT)/flow/scripts/grt_repair.tcl
source $::env(DJE_ROOT)/flow/scripts/cts_balance.tcl
source $::env(DJE_ROOT)/flow/scripts/useful_skew.tcl
mode_constraints $level_sdc func
# The goal is the flow's setup margin and the hold room its hold margin.
if {[useful_skew $block top_grt -global_routing $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)]} {
  grt_timing_repair $level_sdc top_grt_skew
  mode_constraints $level_sdc func
  check_placement -verbose
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
