# Scan chain stitching

# Four chains of equal length, one for each strip of the slice from west to east. Each chain climbs the west half
# of its strip and comes back down the east half, so that it starts and ends near the south edge. SDFH has only QN,
# so every stage inverts the shifted data.
source $::env(DJE_ROOT)/flow/scripts/scan_port_buffer.tcl
set block [ord::get_db_block]
set chain_count 4

# Find the scan ports
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    utl::error FLW 911 "scan stitch: scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  lappend heads $head
  lappend tails $tail
}

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getOrigin] x y
    lappend flops [list $x $y $inst]
  }
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 912 "scan stitch: only [llength $flops] scan flops"
}

# Check that every flop is clocked by clk alone
foreach flop $flops {
  set clocks [get_property [sta::find_pin "[[lindex $flop 2] getName]/CLK"] clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    utl::error FLW 913 "scan stitch: [[lindex $flop 2] getName] is not clocked by clk alone"
  }
}

# Order each strip up its west half and down its east half
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order {}
  foreach flop [concat $up $down] {
    lappend order [lindex $flop 2]
  }

  # Never end on the first stage of a synchronizer
  if {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# Find the tie that the RTL put on scan_out, looking back through port buffers
# Return the pin or port that the chain's last flop must drive in its place, and the tie.
proc scan_tail_sink {bterm} {
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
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
      utl::error FLW 914 "scan stitch: [$bterm getName] is driven by [$driver getName] ($master), not a tie"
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

# Stitch
set ties {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set source [[lindex $heads $chain] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    [lindex $heads $chain] connect $source
  }
  foreach flop $order {
    [$flop findITerm SI] connect $source
    set source [[$flop findITerm QN] getNet]
  }

  # Move the scan output from its tie to the last flop
  lassign [scan_tail_sink [lindex $tails $chain]] sink tie
  $sink connect $source
  if {$tie ne ""} {
    lappend ties $tie
  }
  scan_port_buffer $block [lindex $tails $chain]
  puts "Scan chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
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
