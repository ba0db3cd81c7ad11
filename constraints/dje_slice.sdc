# Translation slice constraints

# Select the mode
# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow leaves it unset and gets its own mode, which
# times at the functional period with scan_en and test_mode free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
} else {
  set slice_mode flow
}
if {$slice_mode ni {func shift flow}} {
  error "dje_slice.sdc: unknown mode $slice_mode"
}

source constraints/dje_slice_clock.sdc
source constraints/dje_slice_mode.sdc
source constraints/dje_slice_ports.sdc
