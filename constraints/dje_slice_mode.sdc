# Slice test controls

# Hold scan_en in each sign-off mode
# It is 0 in func and 1 in shift. The flow leaves it free and budgets it as an input from the top. test_mode has
# no load inside the slice, whose reset comes synchronized from the top, so it gets no case analysis here.
if {$slice_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$slice_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
