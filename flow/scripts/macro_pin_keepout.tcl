# Routing keep-outs beside the unused pins of macros, before detailed routing
#
# An output pin that nothing reads stays a bare 24 x 24 nm square of M4 at the macro's edge, so each of its four
# edges is a line end, and the layer's LEF58_EOLKEEPOUT rule (forward 0.048 um, 0.024 um to the side, corners
# only) keeps a region beside each corner free of other shapes. That region reaches 24 nm out of the macro, into
# the gap between two pins. A used pin is no line end there, because its own wire runs into it. The router put a
# via's M4 patch of another net into that gap beside fakeregfile_64x64's unused rdata_out[45] in the slice, and
# its 64 iterations did not take it out (runs/slice_route_fifth.rst).
#
# For every run of neighbouring unused pins on one edge and layer, this puts a routing obstruction of the layer's
# minimum width just outside the macro edge, along the run and out to the keep-out's forward extension past its
# first and last pin, but no nearer than the layer's spacing to a used neighbour. Other wires then keep the layer's
# spacing from it, which puts them clear of the keep-out corners. At the minimum width the obstruction is no wide
# metal, so the used neighbours' wires keep their normal spacing (a 48 nm wide one needed 72 nm and broke it).

proc keepout_pin_boxes {inst iterm layer} {
  set boxes {}
  lassign [$inst getLocation] ix iy
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    error "macro_pin_keepout: [$inst getName] has orientation $orient; only R0, MY, MX and R180 are handled"
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [expr {$x0 + $ix}] [expr {$y0 + $iy}] [expr {$x1 + $ix}] [expr {$y1 + $iy}]]
    }
  }
  return $boxes
}

proc keepout_pin_unused {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  if {[$net getSigType] ne "SIGNAL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1}]
}

proc macro_pin_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set made 0
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set rules [$layer getTechLayerEolKeepOutRules]
      if {![llength $rules]} continue
      set forward 0
      foreach rule $rules {
        set forward [expr {max($forward, [$rule getForwardExt])}]
      }
      set width [$layer getWidth]
      set spacing [$layer getSpacing]
      # Pins on the left and right edges, in order along the edge: {edge y_low y_high unused}
      set pins {}
      foreach iterm [$inst getITerms] {
        set unused [keepout_pin_unused $iterm]
        foreach box [keepout_pin_boxes $inst $iterm $layer] {
          lassign $box x0 y0 x1 y1
          if {$x0 == [$bbox xMin]} {
            lappend pins [list left $y0 $y1 $unused]
          } elseif {$x1 == [$bbox xMax]} {
            lappend pins [list right $y0 $y1 $unused]
          } elseif {$unused} {
            error "macro_pin_keepout: an unused pin of [$inst getName] on [$layer getName] is on no left or right edge"
          }
        }
      }
      foreach edge {left right} {
        set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
        set count [llength $row]
        for {set i 0} {$i < $count} {incr i} {
          if {![lindex $row $i 3]} continue
          set j $i
          while {$j + 1 < $count && [lindex $row [expr {$j + 1}] 3]} {
            incr j
          }
          set low [expr {[lindex $row $i 1] - $forward}]
          set high [expr {[lindex $row $j 2] + $forward}]
          if {$i > 0} {
            set low [expr {max($low, [lindex $row [expr {$i - 1}] 2] + $spacing)}]
          }
          if {$j + 1 < $count} {
            set high [expr {min($high, [lindex $row [expr {$j + 1}] 1] - $spacing)}]
          }
          if {$edge eq "left"} {
            set x0 [expr {[$bbox xMin] - $width}]
            set x1 [$bbox xMin]
          } else {
            set x0 [$bbox xMax]
            set x1 [expr {[$bbox xMax] + $width}]
          }
          odb::dbObstruction_create $block $layer $x0 $low $x1 $high
          puts [format "macro_pin_keepout: %s %s edge, %d unused pins, %s obstruction %.3f %.3f %.3f %.3f um" \
            [$inst getName] $edge [expr {$j - $i + 1}] [$layer getName] [expr {$x0 / $dbu}] [expr {$low / $dbu}] \
            [expr {$x1 / $dbu}] [expr {$high / $dbu}]]
          incr made
          set i $j
        }
      }
    }
  }
  puts "macro_pin_keepout: $made obstructions"
}

macro_pin_keepouts
