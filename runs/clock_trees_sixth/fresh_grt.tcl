# Global route of the tree stage's database, as the flow's stage runs it before its repairs

source $::env(DJE_ROOT)/flow/scripts/top_grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
write_db $::env(DJE_EXP_OUT).odb
