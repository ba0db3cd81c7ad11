# Top-level test controls

# Hold the test controls in each sign-off mode
# Both are 0 in func and 1 in shift. The flow leaves them free and budgets them as inputs.
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  # Hold rst_n inactive, as the test procedure does during shift
  # With test_mode at 1 the reset synchronizer passes rst_n straight to the slice reset registers, whose D pins
  # then have no clocked start point and stood as unconstrained endpoints. A reset pulse in shift would clear the
  # chains, so the scan procedure keeps rst_n high throughout.
  set_case_analysis 1 [get_ports rst_n]
}
