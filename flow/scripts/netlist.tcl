# Netlist for sign-off

# Write the database's netlist without the tap cells, which have no function
read_db $::env(RESULTS_DIR)/$::env(DJE_NETLIST_ODB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(DJE_NETLIST)
puts "Netlist: $::env(DJE_NETLIST) from $::env(DJE_NETLIST_ODB)"
