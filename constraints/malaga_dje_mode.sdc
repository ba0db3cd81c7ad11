# Top-level test controls

# Hold the test controls in each sign-off mode
# Both are 0 in func and 1 in shift. The flow leaves them free and budgets them as inputs.
if {$top_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}
