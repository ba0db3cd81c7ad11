# Scan flop swap

# Every DFFHQN flop becomes the SDFH scan flop of the same drive and Vt. Both have only QN with the same polarity
# from D, so the functional netlist is unchanged. Until the chains are stitched after placement, each SI takes the
# flop's own QN, so that no scan input is left open or unconstrained. The asynchronous-reset flops of the reset synchronizers have no
# scan twin and stay as they are, and any other sequential cell stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Collect the flops
set plain_flops {}
set reset_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master_name]} {
    lappend plain_flops $inst
  } elseif {[regexp {^DFFASRHQN} $master_name]} {
    lappend reset_flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    utl::error FLW 902 "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
}

# Keep only reset synchronizer flops off the chains
foreach inst $reset_flops {
  if {![string match *release_* [$inst getName]]} {
    utl::error FLW 903 "scan swap: [$inst getName] has an asynchronous reset outside a reset synchronizer"
  }
}

# Swap each flop in place
foreach inst $plain_flops {
  set name [$inst getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    utl::error FLW 904 "scan swap: $name drives nothing"
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
}

puts "Scan swap: [llength $plain_flops] flops now scan flops, [llength $reset_flops] reset synchronizer flops kept"
