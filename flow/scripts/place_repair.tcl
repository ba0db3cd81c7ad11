# Setup repair after placement

# Repair setup on the legal placement, then legalize the repairs. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
