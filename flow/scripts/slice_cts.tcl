# Slice clock tree setup

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, well above the M4 to M6 wires that the tree is routed on.
set_wire_rc -clock -layer M5

# Take the macro clock pins off clk
# The tree builder gives macros a tree of their own and clocks them well ahead of the flops. The pins go back on
# the register tree, each behind a buffer of its own, once the tree is built. The register file's write clock
# stays on its clock gate.
set block [ord::get_db_block]
set ::slice_macro_clock_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::slice_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  }
}
foreach pin $::slice_macro_clock_pins {
  lassign $pin name terminal
  [[$block findInst $name] findITerm $terminal] disconnect
  puts "slice_cts: took $name/$terminal off clk"
}
