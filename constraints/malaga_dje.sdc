# Malaga-DJE top-level constraints

# Select the mode
# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow leaves it unset and gets its own mode, which
# times at the functional periods with scan_en and test_mode free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}
if {$top_mode ni {func shift flow}} {
  error "malaga_dje.sdc: unknown mode $top_mode"
}

source constraints/malaga_dje_clocks.sdc
source constraints/malaga_dje_mode.sdc
source constraints/malaga_dje_ports.sdc
source constraints/malaga_dje_crossings.sdc
