# Top final report setup

source $::env(DJE_ROOT)/flow/scripts/top_layer_rc.tcl
source $::env(DJE_ROOT)/flow/scripts/clock_trim_apply.tcl
