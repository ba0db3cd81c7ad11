# Scan output port buffers

# Put a BUFx2 between a chain's last flop and its scan_out port
# The flow buffers the ports before the chains are stitched, and it leaves out the outputs that the RTL ties low,
# so without this the last flop of each chain drives the port and its wire alone.
proc scan_port_buffer {block bterm} {
  set inner [$bterm getNet]
  foreach iterm [$inner getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] &&
        [llength [$inner getITerms]] == 1} {
      return
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_port_buffer]
  set outer [odb::dbNet_create $block ${name}_port]
  $bterm disconnect
  $bterm connect $outer
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $outer
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "Scan port buffer [$buffer getName] drives [$bterm getName]"
}
