# Clock tree setup

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, well above the M4 to M6 wires that the tree is routed on.
set_wire_rc -clock -layer M5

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
