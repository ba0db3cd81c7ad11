# Top clock tree setup

# Clone the clock gates whose registers spread widely
# A gate whose registers spread over the spine gets a deep branch of its own, and the tree builder then delays
# every other branch to match it: the value, word and dictionary gates drove some 270 flops each over up to 155 um
# and set the top's latency at about 550 ps at SS. Each such gate is split by halving its registers' box along the
# longer side until every part spans at most 50 um or holds at most 24 flops. Every part gets a copy of the gate
# at its centre, with the same clock, enable and test enable.
set block [ord::get_db_block]
set clone_limit [ord::microns_to_dbu 50.0]

proc gate_parts {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width <= $limit && $height <= $limit) || [llength $sinks] <= 24} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [gate_parts [lrange $sorted $half end] $limit]]
}

set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output_net [[$gate findITerm GCLK] getNet]
  if {$output_net eq "NULL"} continue
  set sinks {}
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set parts [gate_parts $sinks $clone_limit]
  if {[llength $parts] < 2} continue

  # Keep the first part on the gate and give every other part a copy
  set number 0
  foreach part $parts {
    set x 0
    set y 0
    foreach sink $part {
      incr x [lindex $sink 1]
      incr y [lindex $sink 2]
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]
    if {$number == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$number]
      set net [odb::dbNet_create $block [$output_net getName]_copy$number]
      $net setSigType CLOCK
      foreach terminal {CLK ENA SE} {
        [$copy findITerm $terminal] connect [[$gate findITerm $terminal] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $part {
        [lindex $sink 0] connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr clone_count
    }
    incr number
  }
  puts "top_cts: split [$gate getName] into [llength $parts] parts of [llength $sinks] flops"
}
puts "top_cts: $clone_count clock gate copies"
detailed_placement
global_connect

# Set up the tree as at every level
source $::env(DJE_ROOT)/flow/scripts/cts_setup.tcl
