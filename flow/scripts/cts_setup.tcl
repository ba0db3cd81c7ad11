# Clock tree setup

# Estimate clock wires on the layers that they are routed on
# The platform's clock estimate is 51 ohm/um, well above the layers that the tree is routed on. The global router
# takes clock nets from MIN_CLK_ROUTING_LAYER to MAX_ROUTING_LAYER (the platform's fastroute.tcl, sourced at the
# floorplan stage, which stores the range in the database), and each level's config names the layers of the
# estimate in DJE_CLOCK_LAYERS, which the tree stage does not otherwise see. The estimate takes each direction at
# the resistance and capacitance of its own layers among them.
# set_wire_rc -layers wants both directions (EST-0016), so a single layer is given as -layer.
set clock_layers $::env(DJE_CLOCK_LAYERS)
if {[llength $clock_layers] == 1} {
  set_wire_rc -clock -layer $clock_layers
} else {
  set_wire_rc -clock -layers $clock_layers
}
puts "cts_setup: clock wires estimated on $clock_layers"

# Take the macro clock pins off clk
# The tree builder gives macros and hardened blocks a tree of their own and clocks them well ahead of the flops.
# The POST_CTS script of each level puts them back once the register tree is built. A register file's write clock
# stays on its clock gate.
set block [ord::get_db_block]
set ::cts_macro_clock_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::cts_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::cts_macro_clock_pins {
  lassign $pin name terminal
  [[$block findInst $name] findITerm $terminal] disconnect
  puts "cts_setup: took $name/$terminal off clk"
}
