# Slew and arrival along the latest path

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DJE_EXP_ODB) $::env(DJE_EXP_SDC)
source /opt/signoff/sdc.tcl
source $::env(DJE_EXP)/group_measure.tcl
set_propagated_clock [all_clocks]
set pins {clkbuf_3_0_0_clk/Y clkbuf_leaf_43_clk/A clkbuf_leaf_43_clk/Y clkbuf_macro_4/A clkbuf_leaf_27_clk/A clkbuf_3_6_0_clk/Y clkbuf_leaf_76_clk/A clkbuf_2_0_0_clk_regs/Y clkbuf_leaf_13_clk_regs/A}

# Report each pin on the given parasitics
proc slew_report {label pins} {
  sta::worst_slack_cmd max
  foreach pin $pins {
    puts [format "slews: %-8s %-26s late %6.1f ps  slew %5.1f ps" $label $pin [clk_arrival $pin max] \
      [get_property [get_pins $pin] slew_max]]
  }
}
set_wire_rc -clock -layers $::env(DJE_CLOCK_LAYERS)
estimate_parasitics -placement
slew_report estimate $pins
if {$::env(DJE_EXP_SECOND) eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {slow fast} { read_spef -corner $corner $::env(DJE_EXP_SECOND) }
}
slew_report [file tail $::env(DJE_EXP_SECOND)] $pins
