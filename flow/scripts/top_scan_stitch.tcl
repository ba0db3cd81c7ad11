# Top-level scan chain stitching

source $::env(DJE_ROOT)/flow/scripts/scan_port_buffer.tcl
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 5.0]

# Find the scan ports
proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "top scan stitch: port $name is missing"
  }
  return $bterm
}

# Return the net that drives a chain's first flop, creating a port's net where the RTL left it unconnected
proc chain_source {kind name} {
  set block [ord::get_db_block]
  if {$kind eq "port"} {
    set bterm [scan_port $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }
  lassign [split $name /] instance pin
  set iterm [[$block findInst $instance] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 922 "top scan stitch: $name drives no net"
  }
  return [$iterm getNet]
}

# Return the x of a net's driver, a port or an instance pin
proc net_x {net} {
  foreach bterm [$net getBTerms] {
    return [[$bterm getBBox] xCenter]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getBBox] xCenter]
    }
  }
  return 0
}

# Find the pin or port that the chain's last flop must drive, looking back from the scan output through port
# buffers. Return it with the tie that the RTL put there, if any.
proc chain_sink {bterm source} {
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL" && $net ne $source} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return [list $sink $driver]
    }
    if {![string match BUF* $master]} {
      utl::error FLW 923 "top scan stitch: [$bterm getName] is driven by [$driver getName] ($master)"
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
        set net [$iterm getNet]
      }
    }
  }
  return [list $sink ""]
}

# Order flops in columns, up the first column and down the next, from the end nearer x_start
proc snake {flops column_width x_start} {
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
  }
  set order {}
  set upward 1
  set column_order [lsort -integer [dict keys $columns]]
  set west [lindex $column_order 0]
  set east [lindex $column_order end]
  if {abs($x_start / $column_width - $east) < abs($x_start / $column_width - $west)} {
    set column_order [lreverse $column_order]
  }
  foreach column $column_order {
    set members [lsort -integer -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach flop $members {
      lappend order [lindex $flop 2]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# Collect the top's scan flops by clock
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 924 "top scan stitch: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  lassign [$inst getOrigin] x y
  switch [get_name [lindex $clocks 0]] {
    clk {lappend clk_flops [list $x $y $inst]}
    hclk {lappend hclk_flops [list $x $y $inst]}
    default {utl::error FLW 925 "top scan stitch: [$inst getName] is clocked by [get_name [lindex $clocks 0]]"}
  }
}
if {[llength $clk_flops] < 3 || [llength $hclk_flops] < 1} {
  utl::error FLW 926 "top scan stitch: [llength $clk_flops] clk and [llength $hclk_flops] hclk scan flops"
}

# Split the clk flops into thirds from west to east
# The west third finishes chain 4 after u_slice1, the east third chain 5 after u_slice3, and the middle third is
# chain 6. The hclk flops are chain 7.
set clk_flops [lsort -integer -index 0 $clk_flops]
set total [llength $clk_flops]
set west [lrange $clk_flops 0 [expr {$total / 3 - 1}]]
set middle [lrange $clk_flops [expr {$total / 3}] [expr {2 * $total / 3 - 1}]]
set east [lrange $clk_flops [expr {2 * $total / 3}] end]

# Chains: number, source of the first flop, flops
set chains [list \
  [list 4 {pin u_slice1/scan_out[3]} $west] \
  [list 5 {pin u_slice3/scan_out[3]} $east] \
  [list 6 {port scan_in[6]} $middle] \
  [list 7 {port scan_in[7]} $hclk_flops]]

# Stitch
# SDFH has only QN, so every stage inverts the shifted data.
set ties {}
foreach chain $chains {
  lassign $chain number head flops
  set source [chain_source {*}$head]
  set order [snake $flops $column_width [net_x $source]]

  # Never end on the first stage of a synchronizer
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set head_net $source
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # Move the scan output from the slice's chain or from its tie to the last flop
  lassign [chain_sink [scan_port "scan_out\[$number\]"] $head_net] sink tie
  $sink connect $source
  if {$tie ne ""} {
    lappend ties $tie
  }
  scan_port_buffer $block [scan_port "scan_out\[$number\]"]
  puts "Scan chain $number: [llength $order] top flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Remove the ties that drive nothing now
foreach tie [lsort -unique $ties] {
  set output [$tie findITerm L]
  if {$output eq "NULL"} {
    set output [$tie findITerm H]
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# Connect the supplies of the cells that placement added
global_connect
