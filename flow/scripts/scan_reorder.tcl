# Scan chain reordering by clock net

# Reorder each chain segment so that neighbours share a clock net
# The chains are stitched by location before the tree exists, so about every link ran between two leaf buffers,
# and the skew between them took a hold buffer on almost every scan input (4,006 in the slice before the limit
# stopped repair). Once the tree is built, each segment of scan flops is walked from its first flop, its flops are
# grouped by the net on their clock pin, and the groups are strung in the order of their mean place in the old
# segment. The last flop of a segment stays last, so that the segment's end and the rule that no chain ends on a
# synchronizer's first stage are kept.
proc scan_reorder {block label} {
  set flops {}
  set next_by_net {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops $inst
    set input_net [[$inst findITerm SI] getNet]
    if {$input_net ne "NULL"} {
      dict set next_by_net [$input_net getId] $inst
    }
  }

  # Find the first flop of every segment, whose scan input comes from a port, a buffer or a block
  set heads {}
  foreach flop $flops {
    set input_net [[$flop findITerm SI] getNet]
    if {$input_net eq "NULL"} continue
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      lappend heads $flop
    }
  }

  set links_before 0
  set links_after 0
  set ordered 0
  foreach head $heads {
    # Walk the segment
    set segment [list $head]
    set flop $head
    while {1} {
      set output_net [[$flop findITerm QN] getNet]
      if {$output_net eq "NULL" || ![dict exists $next_by_net [$output_net getId]]} break
      set flop [dict get $next_by_net [$output_net getId]]
      lappend segment $flop
    }
    if {[llength $segment] < 3} continue

    # Group all but the last flop by clock net
    set groups {}
    set index 0
    foreach flop [lrange $segment 0 end-1] {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
      incr index
    }
    set keyed {}
    dict for {net members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 1]
      }
    }
    lappend order [lindex $segment end]

    # Count the links between clock nets before and after
    foreach old $segment new $order {
      lappend old_nets [[[$old findITerm CLK] getNet] getId]
      lappend new_nets [[[$new findITerm CLK] getNet] getId]
    }
    for {set position 1} {$position < [llength $segment]} {incr position} {
      if {[lindex $old_nets $position] != [lindex $old_nets $position-1]} { incr links_before }
      if {[lindex $new_nets $position] != [lindex $new_nets $position-1]} { incr links_after }
    }
    set old_nets {}
    set new_nets {}

    # Restitch
    set source [[$head findITerm SI] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $source
      set source [[$flop findITerm QN] getNet]
    }
    incr ordered [llength $segment]
  }
  puts "$label: reordered [llength $heads] scan segments of $ordered flops, links between clock nets $links_before before and $links_after after"
}
