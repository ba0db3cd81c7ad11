# Steps of a timing ECO round

# Read the level's constraints in one mode at the ECO period
# Sign-off's parasitics must be read again after this, because a port load set later is timed wrongly until then.
proc eco_constraints {mode} {
  if {![info exists ::env(DJE_CLK_PERIOD)]} {
    error "eco: DJE_CLK_PERIOD is not set"
  }
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  set ::clock_tree_built 1
  set flow_directory [pwd]
  cd $::env(DJE_ROOT)
  source $::env(DJE_ECO_SDC)
  cd $flow_directory
  set_propagated_clock [all_clocks]
}

# The top's register whose clock pin lies nearest the mean late arrival of clk at SS over every level
# Sign-off's SDC counts the port budgets from the register nearest the mean arrival of the registers that it sees; with
# the slices as views, their registers are not among them. Here each slice counts with the sinks and the mean late
# latency from its clock pin that its views were written with (dje_slice_clock_SS.txt beside the views). The corners
# are slow and fast, so a pin's largest late arrival is its arrival at SS.
proc eco_flat_reference_pin {} {
  set file [file join [file dirname $::env(SLICE_LIB_SS)] dje_slice_clock_SS.txt]
  set handle [open $file]
  set view {}
  foreach line [split [read -nonewline $handle] \n] {
    if {[llength $line] == 2} { dict set view {*}$line }
  }
  close $handle
  foreach key {late_mean sinks} {
    if {![dict exists $view $key]} { error "eco: $file has no $key" }
  }
  set top_sum 0.0
  set top_pins {}
  foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk] -clock_pins]] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref in {dje_slice fakeram7_256x256}} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    lappend top_pins [list $arrival [get_full_name $pin]]
    set top_sum [expr {$top_sum + $arrival}]
  }
  set slices [get_cells -quiet -filter "ref_name == dje_slice" *]
  if {![llength $top_pins] || [llength $slices] != 4} {
    error "eco: [llength $top_pins] registers of clk at the top and [llength $slices] slices"
  }
  set sinks [dict get $view sinks]
  set flat_sum $top_sum
  foreach slice $slices {
    set pin [get_pins [get_full_name $slice]/clk]
    set flat_sum [expr {$flat_sum + $sinks * ([get_property $pin arrival_max_rise] + [dict get $view late_mean])}]
  }
  set count [llength $top_pins]
  set flat_count [expr {$count + 4 * $sinks}]
  set top_mean [expr {$top_sum / $count}]
  set flat_mean [expr {$flat_sum / $flat_count}]
  set best {}
  foreach entry $top_pins {
    set off [expr {abs([lindex $entry 0] - $flat_mean)}]
    if {$best eq "" || $off < [lindex $best 0]} { set best [list $off {*}$entry] }
  }
  lassign $best off arrival name
  puts [format "eco: mean late arrival of clk at SS: %.1f ps over the top's %d registers, %.1f ps over %d on every level" \
    $top_mean $count $flat_mean $flat_count]
  puts [format "eco: budgets of clk from %s at %.1f ps" $name $arrival]
  return $name
}

# A margin of the flow's config in percent, 0 where it sets none
proc eco_margin {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return 0
}

proc eco_parasitics {} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(DJE_ECO_SPEF_DIR)/$name.spef
  }
}

# Raise the slice views' input checks by the difference from flat timing, from the file of eco/view_corrections.py
# The checks are set on the timing graph, so they stay through later readings of the constraints and parasitics.
# The 960 MHz round always names the file (eco/eco.mk); the 920 MHz flow's repair after routing, which runs the
# same round, names none and times with the views as written.
proc eco_view_corrections {} {
  if {![info exists ::env(DJE_ECO_VIEW_CORRECTIONS)] || $::env(DJE_ECO_VIEW_CORRECTIONS) eq ""} {
    puts "eco: the views' checks as written, since DJE_ECO_VIEW_CORRECTIONS is not set"
    return
  }
  set file $::env(DJE_ECO_VIEW_CORRECTIONS)
  if {![file exists $file]} {
    error "eco: the view corrections $file do not exist"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count 0
  foreach line [split $text \n] {
    if {[string match "set_assigned_check *" $line]} {
      eval $line
      incr count
    } elseif {[string match "# u_slice*" $line]} {
      puts "eco: view check raised: [string range $line 2 end]"
    }
  }
  puts "eco: $count view checks raised to flat timing's from $file"
}

proc eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  report_check_types -max_slew -max_capacitance -violators > /dev/null
  puts [format "eco: %s: setup %.1f ps (%d endpoints under 0, tns %.1f ps), hold %.1f ps (%d), %d slew and %d capacitance violations" \
    $label $setup [sta::endpoint_violation_count max] $tns $hold [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_worst_paths {label} {
  puts "eco: worst paths $label"
  report_checks -path_delay max -group_path_count 8 -format end -corner slow
  report_checks -path_delay min -group_path_count 4 -format end -corner fast
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
}

# Note every instance with its master and place
proc eco_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Whether two masters have the same size and the same pin shapes, as a Vt twin has
proc eco_same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set twin [$new findMTerm [$mterm getName]]
    if {$twin eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach terms [list $mterm $twin] {
      set boxes {}
      foreach mpin [$terms getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend shapes [lsort $boxes]
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      return 0
    }
  }
  return 1
}

# Instances whose pins changed: added ones, and those resized to a master of other pins
proc eco_reshaped {before} {
  set db [ord::get_db]
  set reshaped {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend reshaped $inst
      continue
    }
    set old [lindex [dict get $before $name] 0]
    if {$old ne [[$inst getMaster] getName] && ![eco_same_pins [$db findMaster $old] [$inst getMaster]]} {
      lappend reshaped $inst
    }
  }
  return $reshaped
}

# Legalize the reshaped cells alone
# Every other placed cell is locked, because legalization moves untouched neighbours otherwise and the router then
# finds pins that it can no longer reach (DRT-1231).
proc eco_legalize {before} {
  set free {}
  foreach inst [eco_reshaped $before] {
    dict set free [$inst getName] $inst
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: legalizing [dict size $free] cells, [llength $locked] locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Instances whose pins changed or moved since the snapshot
proc eco_touched {before} {
  set touched {}
  foreach inst [eco_reshaped $before] {
    dict set touched [$inst getName] $inst
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && ![dict exists $touched $name] &&
        [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
      dict set touched $name $inst
    }
  }
  return [dict values $touched]
}

# Nets whose M1 or M2 wires cross one of the boxes
# The boxes are binned in tiles of 10 um, and each wire segment is bloated by half its layer's width.
proc eco_crossing_nets {boxes} {
  set tile [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend bins $tx,$ty $box
      }
    }
  }
  set crossing {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    $decoder begin $wire
    set layer ""
    set last ""
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION ||
          $opcode == $::odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set half [expr {[[$decoder getLayer] getWidth] / 2}]
        set last ""
        continue
      }
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        continue
      }
      if {$layer in {M1 M2}} {
        if {$last eq ""} {
          set last $point
        }
        set sx0 [expr {min([lindex $last 0], [lindex $point 0]) - $half}]
        set sy0 [expr {min([lindex $last 1], [lindex $point 1]) - $half}]
        set sx1 [expr {max([lindex $last 0], [lindex $point 0]) + $half}]
        set sy1 [expr {max([lindex $last 1], [lindex $point 1]) + $half}]
        foreach key [list [expr {$sx0 / $tile}],[expr {$sy0 / $tile}] [expr {$sx1 / $tile}],[expr {$sy1 / $tile}]] {
          if {![dict exists $bins $key]} continue
          foreach box [dict get $bins $key] {
            lassign $box x0 y0 x1 y1
            if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} {
              set hit 1
              break
            }
          }
          if {$hit} break
        }
      }
      set last $point
    }
    if {$hit} {
      lappend crossing $net
    }
  }
  return $crossing
}

# Take the wires off every net of a touched cell, every net that crosses one and the extra nets named
proc eco_unroute {before extra} {
  set touched [eco_touched $before]
  set nets {}
  set boxes {}
  foreach inst $touched {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set own [dict size $nets]
  foreach net [eco_crossing_nets $boxes] {
    dict set nets [$net getName] $net
  }
  foreach name $extra {
    set net [eco_find_net $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to route again"
    }
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] cells with new or moved pins, $own of their nets and\
    [expr {[dict size $nets] - $own}] crossing or named nets to route again"
}

# Keep every routed wire through the edits and the global router's updates
# With incremental global routing open, the resizer reroutes the nets of each cell that it swaps or resizes and
# takes their wires off, though a Vt twin has the same pins, and -end_incremental does the same. So the wires are
# detached over both and attached again after, and only the nets that eco_unroute names lose theirs.
proc eco_detach_wires {} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      $wire detach
      lappend kept [list [$net getId] [$net getName] $wire]
    }
  }
  return $kept
}

proc eco_attach_wires {kept} {
  set block [ord::get_db_block]
  set lost 0
  foreach entry $kept {
    lassign $entry id name wire
    set net [odb::dbNet_getNet $block $id]
    if {$net ne "NULL" && [$net getName] eq $name} {
      $wire attach $net
    } else {
      odb::dbWire_destroy $wire
      incr lost
    }
  }
  if {$lost} {
    puts "eco: $lost wires of removed nets destroyed"
  }
}

# A net by its name as reports print it, with or without the escapes of its bus brackets
proc eco_find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  set plain [string map {\\ ""} $name]
  foreach net [$block getNets] {
    if {[string map {\\ ""} [$net getName]] eq $plain} {
      return $net
    }
  }
  return NULL
}

# Nets named in a violation report of the router
# A violation against a cell pin names the pin (iterm:), whose net is taken too, so that the router can move both
# wires: a wire held fixed beside the one to route can leave no legal way into a row of dense macro pins.
proc eco_report_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set block [ord::get_db_block]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match iterm:* $source]} {
        set iterm [$block findITerm [string range $source 6 end]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      } else {
        set net [eco_find_net [string map {net: ""} $source]]
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $handle
  return [dict values $nets]
}

# Names of the nets that a router report names, and of those with a pin near its violations, for eco_unroute;
# none without a report. A report that is named must exist, since the start database's own report lists what the
# router left.
proc eco_report_net_names {report} {
  if {$report eq ""} {
    return {}
  }
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set names {}
  foreach net [eco_report_nets $report] {
    lappend names [$net getName]
    dict set ::eco_widen [$net getName] 1
  }
  puts "eco: [llength $names] nets named in $report"
  foreach net [eco_nets_near $report 1.0] {
    if {[$net getName] ni $names} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc eco_violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Hold every net but the ones to route
# The router rips up and routes again every regular net of a loaded database, which on a whole block takes as long as
# the first routing, and it drops the regular wires of a special net. So every other net is made special, with its
# wire detached, its guides kept aside and its cell pins disconnected, because the router stops on the pins of a
# special net when it writes their access points (DRT-0300, or a crash). Ports stay connected, since the router
# crashes on a port without a net. The shapes of held nets within 2 um of the guides to route are copied
# into special wires, which the router reads as fixed; the others are left out, because the router checks every
# fixed shape in each of its tiles and would otherwise take as long as a whole route. The shapes are the wire's
# own (eco_wire_shapes), which took the top's router from 8 violations to 0 against a copy rebuilt from path points
# with each RECT patch as a square. Even so the router does not hold its wires to the end-of-line and corner rules
# against these nets, which sign-off then finds (runs/route_repair_first.rst); eco/check_round.tcl looks for them.
proc eco_hold_nets {routed} {
  set block [ord::get_db_block]
  set tile [expr {2 * [$block getDbUnitsPerMicron]}]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set near {}
  dict for {name net} $routed {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set tx [expr {([$box xMin] - $margin) / $tile}]} {$tx <= ([$box xMax] + $margin) / $tile} {incr tx} {
        for {set ty [expr {([$box yMin] - $margin) / $tile}]} {$ty <= ([$box yMax] + $margin) / $tile} {incr ty} {
          dict set near $tx,$ty 1
        }
      }
    }
  }
  set held {}
  set shapes 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set guides [eco_guides $net]
    $net clearGuides
    set wire [$net getWire]
    set swire NULL
    if {$wire ne "NULL"} {
      set boxes [eco_wire_shapes $wire]
      foreach box $boxes {
        if {[llength $box] == 3} {
          lassign $box object x0 y0
          set x1 $x0
          set y1 $y0
        } else {
          lassign $box object x0 y0 x1 y1
        }
        set close 0
        for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile && !$close} {incr tx} {
          for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
            if {[dict exists $near $tx,$ty]} {
              set close 1
              break
            }
          }
        }
        if {!$close} continue
        if {$swire eq "NULL"} {
          set swire [odb::dbSWire_create $net ROUTED]
        }
        odb::dbSBox_create $swire {*}$box NONE
        incr shapes
      }
      $wire detach
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms $iterm
      $iterm disconnect
    }
    $net setSpecial
    lappend held [list $net $wire $swire $guides $terms]
  }
  puts "eco: [llength $held] nets held, with $shapes of their shapes fixed within 2 um of the guides to route"
  return $held
}

# The shapes of a wire: its segments and patches as dbWirePathItr gives them, exact with their extensions, as
# {layer x0 y0 x1 y1}, and its vias at their points as {via x y}, from the decoder
proc eco_wire_shapes {wire} {
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set item [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $item
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $::odb::dbWireDecoder_POINT} {
      set last [$decoder getPoint]
    } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      set last [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      lappend shapes [list [$decoder getTechVia] {*}$last]
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      lappend shapes [list [$decoder getVia] {*}$last]
    }
  }
  return $shapes
}

# A net's global route guides, kept aside and put back
# A box is kept as its coordinates, not as the Rect object that getBox returns.
proc eco_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc eco_restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via box congested jumper term
    set copy [odb::dbGuide_create $net $layer $via [odb::new_Rect {*}$box] $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $term
  }
}

# Nets whose guides eco_widen_guides widens: those at a violation, or with a pin near one
set ::eco_widen {}

# Widen the guides of the named nets that ::eco_widen holds by a margin (um) on every side, within the die
# The nets at a router violation next to a row of dense macro pins get room to leave the pins another way: with
# the global router's guides, the router's only ways out of those pins break an end-of-line rule.
proc eco_widen_guides {names margin} {
  set names [lmap name $names {expr {[dict exists $::eco_widen $name] ? $name : [continue]}}]
  set block [ord::get_db_block]
  set grow [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set widened 0
  foreach name $names {
    set net [eco_find_net $name]
    if {$net eq "NULL" || [llength [set guides [eco_guides $net]]] == 0} continue
    set wide {}
    foreach guide $guides {
      lassign $guide layer via box congested jumper term
      lassign $box x0 y0 x1 y1
      set box [list [expr {max($x0 - $grow, [$die xMin])}] [expr {max($y0 - $grow, [$die yMin])}] \
        [expr {min($x1 + $grow, [$die xMax])}] [expr {min($y1 + $grow, [$die yMax])}]]
      lappend wide [list $layer $via $box $congested $jumper $term]
    }
    $net clearGuides
    eco_restore_guides $net $wide
    incr widened
  }
  puts "eco: guides of $widened nets widened by $margin um"
}

# The layer that a path takes after a via
proc eco_via_layer {via layer} {
  if {[[$via getBottomLayer] getName] eq [$layer getName]} {
    return [$via getTopLayer]
  }
  return [$via getBottomLayer]
}

proc eco_release_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire guides terms
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach term $terms {
      $term connect $net
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    eco_restore_guides $net $guides
  }
}

# Nets without wires, which the start database leaves so (nets of abutting pins, for one)
proc eco_unwired {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      dict set unwired [$net getName] 1
    }
  }
  return $unwired
}

# Route the nets that lost their wires to zero violations, with every other net held
# The router runs once, for DJE_ECO_ROUTE_ITERATIONS iterations. A pin whose neighbours got new wires can lose its
# access point (DRT-1231), and a violation can remain between a routed net and a held one. In both cases the nets
# to free are added to the list DJE_ECO_MORE_NETS, and the round stops; eco/eco.mk then runs the whole round again
# from the start database with those nets unrouted too. It is not done in the same session, because a net that was
# held here routes no more: its pins, taken off and put back, are no longer covered by its guides (DRT-0215, then
# DRT-0218), which stopped every second run of the router in one session.
proc eco_route {unwired} {
  set access {}
  foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      lappend access $flag $::env($variable)
    }
  }
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $unwired [$net getName]]} {
      dict set routed [$net getName] $net
    }
  }
  if {![dict size $routed]} {
    puts "eco: no net to route"
    eco_write_routed $routed
    return 0
  }
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
  file delete $report
  if {[info exists ::env(DJE_ECO_ROUTE_ALL)] && $::env(DJE_ECO_ROUTE_ALL) eq 1} {
    # Every net through the router, with the wires and guides that it has: the router holds all of them to every
    # rule, and routes again what it must
    puts "eco: detailed route of every net, [dict size $routed] of them without wires"
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(DJE_ECO_ROUTE_ITERATIONS) -verbose 1 \
      {*}$access} message]
  } else {
    puts "eco: detailed route, [dict size $routed] nets"
    set keepouts [eco_keepouts_create]
    set held [eco_hold_nets $routed]
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(DJE_ECO_ROUTE_ITERATIONS) -verbose 1 \
      {*}$access} message]
    eco_release_nets $held
    eco_keepouts_destroy $keepouts
  }
  set nets {}
  if {$failed} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    flush stdout
    set handle [open $log_file]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    foreach {line pin} $pins {
      lappend nets [[[ord::get_db_block] findITerm $pin] getNet]
    }
    set count [llength $nets]
    puts "eco: the router stopped on $count pins without access"
  } else {
    set count [eco_violations $report]
    puts "eco: the router ended with $count violations"
    if {$count == 0} {
      eco_write_routed $routed
      return 0
    }
    set nets [concat [eco_report_nets $report] [eco_nets_near $report 1.0]]
  }
  # Only a net that was held here is a reason for another run, since the same nets give the same result
  set fresh {}
  foreach net $nets {
    if {![dict exists $routed [$net getName]]} {
      lappend fresh $net
    }
  }
  eco_more_nets $nets
  if {[llength $fresh]} {
    set handle [open $::env(DJE_ECO_MORE_NETS).status w]
    puts $handle more
    close $handle
  } else {
    puts "eco: no net beyond those routed here is at the violations, so another run would end the same"
  }
  return $count
}

# The names of the nets that the router routed, for the check of eco/check_round.tcl
proc eco_write_routed {routed} {
  set handle [open $::env(DJE_ECO_MORE_NETS).routed w]
  foreach name [dict keys $routed] {
    puts $handle [list $name 0]
  }
  close $handle
}

# Check the routed nets against every other net, on the written database in a session of its own
# The router does not hold the wires that it routes to every rule against the fixed shapes of the held nets: the
# routing check of sign-off found Corner_Spacing and Lef58EolKeepOut violations between rerouted and held nets
# where the router had reported none (runs/route_repair_first.rst). The router's own checker (drt::check_drc) over
# the whole block finds those, but only in a session that has not routed: in the round's own session it reported
# no marker at all. It also marks shapes that sign-off passes, in untouched nets too (45 markers between two nets
# on the routed top of signoff_run10, whose sign-off routing check passed), so a marker counts only if the start
# database's check (eco/check_start.tcl) has none of its type at the same box, and it lies between two nets of
# which one was routed here. The kept markers are written in the router's report format.
proc eco_check {routed start} {
  set raw $::env(REPORTS_DIR)/6_eco_check_all.rpt
  set kept $::env(REPORTS_DIR)/6_eco_check.rpt
  file delete $raw $kept
  drt::check_drc -output_file $raw
  set before {}
  foreach marker [eco_read_markers $start] {
    dict set before [lrange $marker 0 1] 1
  }
  set out [open $kept w]
  set all 0
  set old 0
  set count 0
  foreach marker [eco_read_markers $raw] {
    lassign $marker type box sources
    incr all
    if {[dict exists $before [list $type $box]]} {
      incr old
      continue
    }
    set names [string range $sources [string first : $sources]+1 end]
    # Split on blanks, not as a Tcl list, which would drop the escapes of bus brackets that the names carry
    set nets [lsort -unique [lmap source [regexp -all -inline {\S+} $names] \
      {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]]
    set ours 0
    foreach name $nets {
      if {[dict exists $routed $name]} {
        set ours 1
      }
    }
    if {[llength $nets] < 2 || !$ours} continue
    puts $out "violation type: $type"
    puts $out $sources
    puts $out "\tbbox = $box"
    incr count
  }
  close $out
  puts "eco: check_drc: $all markers, $old of them as on the start database, $count new between two nets of which\
    one was routed here"
  return $kept
}

# The markers of a report of the router or of check_drc, as {type {bbox on layer} sources}
proc eco_read_markers {report} {
  if {![file exists $report]} {
    error "eco: no marker report $report"
  }
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set markers {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if {![regexp {^violation type: (.*)$} [lindex $lines $i] -> type]} continue
    set sources [lindex $lines [expr {$i + 1}]]
    if {![regexp {^\s*srcs:} $sources] || ![regexp {^\s*bbox = (.*)$} [lindex $lines [expr {$i + 2}]] -> box]} {
      error "eco: unread marker in $report: [lindex $lines $i]"
    }
    lappend markers [list $type $box [string trim $sources]]
  }
  return $markers
}

# Keep-outs at the markers that the router left between a routed and a held net
# The router does not hold its wires to the end-of-line and corner rules of a shape that it holds fixed: on the
# slice of signoff_run10, check_drc found a Lef58EolKeepOut marker between two nets with both regular, and none
# once the net that owned the line end was made special or turned into obstructions (runs/route_repair_second.rst).
# So each such marker becomes a routing obstruction on its layer for the next run of the round, which the router
# does hold its wires clear of. It is the marker's box grown by half the layer's minimum width, and no wider than
# that width in its narrower direction, since a wider obstruction counts as wide metal and pushes the wires of
# every neighbour 72 nm away. The list is kept in DJE_ECO_MORE_NETS.keepouts as {layer x0 y0 x1 y1} in um.
proc eco_more_keepouts {report} {
  set file $::env(DJE_ECO_MORE_NETS).keepouts
  set boxes [eco_read_keepouts]
  set added 0
  foreach marker [eco_read_markers $report] {
    set box [lindex $marker 1]
    if {![regexp {^\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $box -> x0 y0 x1 y1 layer]} {
      error "eco: unread marker box in $report: $box"
    }
    set entry [list $layer $x0 $y0 $x1 $y1]
    if {$entry ni $boxes} {
      lappend boxes $entry
      incr added
    }
  }
  set handle [open $file w]
  foreach entry $boxes {
    puts $handle $entry
  }
  close $handle
  puts "eco: $added keep-outs added to $file, [llength $boxes] in all"
  return $added
}

proc eco_read_keepouts {} {
  set file $::env(DJE_ECO_MORE_NETS).keepouts
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set boxes [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
  close $handle
  return $boxes
}

# Put the keep-outs in as obstructions, and return them for eco_keepouts_destroy
proc eco_keepouts_create {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set made {}
  foreach entry [eco_read_keepouts] {
    lassign $entry name x0 y0 x1 y1
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      error "eco: keep-out on $name, which is no routing layer"
    }
    set width [$layer getWidth]
    set half [expr {$width / 2}]
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] {
      lappend box [expr {round($value * $dbu)}]
    }
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $half}]
    set y0 [expr {$y0 - $half}]
    set x1 [expr {$x1 + $half}]
    set y1 [expr {$y1 + $half}]
    if {$x1 - $x0 > $width && $y1 - $y0 > $width} {
      if {$x1 - $x0 <= $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2}]
        set x0 [expr {$middle - $half}]
        set x1 [expr {$x0 + $width}]
      } else {
        set middle [expr {($y0 + $y1) / 2}]
        set y0 [expr {$middle - $half}]
        set y1 [expr {$y0 + $width}]
      }
    }
    lappend made [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
  }
  puts "eco: [llength $made] keep-outs at markers of earlier runs put in as obstructions"
  return $made
}

proc eco_keepouts_destroy {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}

# Add nets to the list that the next run of the round unroutes
proc eco_more_nets {nets} {
  set file $::env(DJE_ECO_MORE_NETS)
  set names [eco_read_list $file]
  set added 0
  foreach net $nets {
    set name [$net getName]
    if {$name ni $names} {
      lappend names $name
      incr added
    }
  }
  set handle [open $file w]
  foreach name $names {
    puts $handle [list $name [dict exists $::eco_widen $name]]
  }
  close $handle
  puts "eco: $added nets added to $file, [llength $names] in all"
  return $added
}

# The names of a list that eco_more_nets wrote, noting those to widen in ::eco_widen
proc eco_read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set names {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    # Each line is a Tcl list, which keeps the escapes of bus brackets
    lassign $line name widen
    lappend names $name
    if {$widen eq 1} {
      dict set ::eco_widen $name 1
    }
  }
  close $handle
  return $names
}

# Nets listed by earlier runs of the round, none on the first
proc eco_listed_nets {} {
  set names [eco_read_list $::env(DJE_ECO_MORE_NETS)]
  puts "eco: [llength $names] nets listed by earlier runs of the round in $::env(DJE_ECO_MORE_NETS)"
  return $names
}

# Signal nets with a pin within the distance (um) of a violation's box in a router report, or a wire there on the
# violation's layer or the layers next to it
# A violation beside a row of dense macro pins lies between the wires into them, so these nets are freed with it.
# The nets with pins there are noted in ::eco_widen, for eco_widen_guides.
proc eco_nets_near {report distance} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set unit [$block getDbUnitsPerMicron]
  set margin [expr {round($distance * $unit)}]
  set boxes {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 name]} {
      set layer [$tech findLayer $name]
      set level [expr {$layer eq "NULL" ? 0 : [$layer getRoutingLevel]}]
      lappend boxes [list [expr {round($x0 * $unit) - $margin}] [expr {round($y0 * $unit) - $margin}] \
        [expr {round($x1 * $unit) + $margin}] [expr {round($y1 * $unit) + $margin}] $level]
    }
  }
  close $handle
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set near 0
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          set near 1
          break
        }
      }
      if {$near} {
        dict set nets [$net getName] $net
        dict set ::eco_widen [$net getName] 1
        break
      }
    }
  }
  set pins [dict size $nets]
  foreach net [eco_wires_in $boxes] {
    dict set nets [$net getName] $net
  }
  puts "eco: [dict size $nets] nets with a pin ($pins) or a wire within $distance um of the violations"
  return [dict values $nets]
}

# Signal nets with a wire segment on a layer within one level of a box's, inside one of a few boxes
# {x0 y0 x1 y1 level}; a box of level 0 takes every layer.
proc eco_wires_in {boxes} {
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set last ""
    set level 0
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
      if {$opcode == $::odb::dbWireDecoder_PATH || $opcode == $::odb::dbWireDecoder_JUNCTION ||
          $opcode == $::odb::dbWireDecoder_SHORT} {
        set level [[$decoder getLayer] getRoutingLevel]
        set last ""
        continue
      }
      if {$opcode == $::odb::dbWireDecoder_POINT} {
        set point [$decoder getPoint]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      } else {
        continue
      }
      if {$last eq ""} {
        set last $point
      }
      set sx0 [expr {min([lindex $last 0], [lindex $point 0])}]
      set sy0 [expr {min([lindex $last 1], [lindex $point 1])}]
      set sx1 [expr {max([lindex $last 0], [lindex $point 0])}]
      set sy1 [expr {max([lindex $last 1], [lindex $point 1])}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1 box_level
        if {$box_level && abs($box_level - $level) > 1} continue
        if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
          set hit 1
          break
        }
      }
      set last $point
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# Pins over their slew limit at any corner, as the timer reads them on sign-off's parasitics
proc eco_slew_violators {} {
  set file [file join $::env(OBJECTS_DIR) eco_slew.txt]
  report_check_types -max_slew -violators -digits 2 > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $handle
  return [lsort -unique $pins]
}

# The next larger master of the same function and threshold, or nothing
proc eco_larger_master {master} {
  if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> function drive fast suffix]} {
    return ""
  }
  set strength [expr {[string map {p .} [regsub {^p} $drive 0p]]}]
  set best ""
  set best_strength 0
  foreach cell [get_lib_cells */${function}x*$suffix] {
    set name [get_name $cell]
    if {[catch {get_property $cell dont_use} barred]} {
      set barred 0
    }
    if {$barred || ![regexp "^${function}x(p?\[0-9\]+(?:p\[0-9\]+)?)f?${suffix}\$" $name -> other]} continue
    set other_strength [expr {[string map {p .} [regsub {^p} $other 0p]]}]
    if {$other_strength > $strength && ($best eq "" || $other_strength < $best_strength)} {
      set best $name
      set best_strength $other_strength
    }
  }
  return $best
}

# Upsize the drivers of the nets whose loads see too much slew
# repair_design judges a net by its own estimate of the wire, which is shorter than the routed one, and so leaves
# most of these. The drivers are resized in place, up to six steps, and each step is timed on the routed wires.
proc eco_upsize_slew_drivers {} {
  set block [ord::get_db_block]
  for {set step 1} {$step <= 6} {incr step} {
    set drivers {}
    foreach pin [eco_slew_violators] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
    set resized 0
    dict for {name inst} $drivers {
      set larger [eco_larger_master [[$inst getMaster] getName]]
      if {$larger eq ""} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
      incr resized
    }
    eco_report "slew step $step, $resized of [dict size $drivers] drivers upsized"
    if {!$resized} break
  }
}

# Take a failing path off the hold buffers of a shared stem
# Hold repair delays a net ahead of its fan-out when some of its loads need the delay, and the tree stage's margin
# put three of them (48 ps) on s_axis_dict_tvalid ahead of the dictionary load's beat gate enables, whose clock gate
# is clocked 169 ps before the budget's reference register and needs no delay for hold (signoff_run13: setup
# -3.2 ps at sign-off, -17.3 ps in flat timing). For each endpoint under the margin whose path runs through a chain
# of hold buffers (cells named hold*, each output with one load) into a net of more loads, a buffer of the same
# master as that net's driver is added beside the chain's first cell, fed from the net ahead of the chain, and the
# path's load is moved to it. The chain stays for the other loads; hold is repaired after this, by sign-off's
# timing, where the moved load needs it. Returns the nets whose pins changed, which must be routed again.
proc eco_split_hold_stems {margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed {}
  set moved {}
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max \
    $margin -sort_by_slack]
  foreach end $ends {
    # The path's pins come from the endpoint back
    set pins [lreverse [[$end path] pins]]
    # The last hold buffer on the path, by its output pin
    set last -1
    for {set i 0} {$i < [llength $pins]} {incr i} {
      set pin [lindex $pins $i]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[regexp {^hold[0-9]+$} [$inst getName]] && [[sta::sta_to_db_pin $pin] isOutputSignal]} {
        set last $i
      }
    }
    if {$last < 0} continue
    # Follow the path from it through drivers of one load to the first net of more loads
    set i $last
    set load ""
    while {$i + 1 < [llength $pins]} {
      set drive [sta::sta_to_db_pin [lindex $pins $i]]
      set net [$drive getNet]
      set loads 0
      foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [llength [$net getBTerms]]
      if {$loads > 1} {
        set load [sta::sta_to_db_pin [lindex $pins [expr {$i + 1}]]]
        break
      }
      # A one-load net: the next pin is that load, and the pin after it the load's output
      incr i 2
    }
    if {$load eq "" || [$load isOutputSignal]} continue
    set key "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[dict exists $moved $key]} continue
    # Back from the last hold buffer through the buffers of the chain to the net ahead of it
    set first [sta::sta_to_db_inst [[lindex $pins $last] instance]]
    while 1 {
      set input [$first findITerm A]
      set stem [$input getNet]
      set driver [$stem getFirstOutput]
      if {$driver eq "NULL"} break
      set previous [$driver getInst]
      if {![regexp {^hold[0-9]+$} [$previous getName]]} break
      set loads 0
      foreach iterm [$stem getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      if {$loads != 1} break
      set first $previous
    }
    set stem [[$first findITerm A] getNet]
    set fanout [$load getNet]
    set source [[$fanout getFirstOutput] getInst]
    set master [$source getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [$db findMaster BUFx6f_ASAP7_75t_SL]
    }
    # Names that no earlier round or call has used
    set index [dict size $moved]
    while {[$block findInst "hold_split$index"] ne "NULL" || [$block findNet "net_hold_split$index"] ne "NULL"} {
      incr index
    }
    set name "hold_split$index"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "net_hold_split$index"]
    $inst setLocation {*}[$first getLocation]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $stem
    $load disconnect
    $load connect $net
    [$inst findITerm Y] connect $net
    puts [format "eco: %s (%s) drives %s from %s ahead of the hold buffers from %s, for %s at %.1f ps" $name \
      [$master getName] $key [$stem getName] [$first getName] [get_full_name [$end pin]] \
      [sta::time_sta_ui [$end slack]]]
    dict set moved $key $name
    lappend changed [$stem getName] [$fanout getName] [$net getName]
  }
  puts "eco: [dict size $moved] loads taken off hold buffers"
  return [lsort -unique $changed]
}

# Put a repeater on the long wires of failing paths
# An ICG's setup grows with the slew at its enable, and a long wire on the lower metals gives both delay and slew
# that repair_timing does not see, since it estimates wires from the placement: in signoff_run14's top the enable
# u_dict_load.accept ran about 100 um from its driver _20843_ (CKINVDCx16) to the beat gate's copy 2, with 45 ps
# of wire delay and 138 ps of slew at ENA, which took the gate's setup to 59.8 ps (flat timing -1.28 ps at 920 MHz,
# -21.55 ps at 960 MHz on copies 2, 1 and 0, the other two behind the same wire). For each endpoint under the
# margin, every net on its data path whose wire delay from driver to the path's load is over $threshold ps gets a
# buffer halfway between the two; the net's loads nearer that load than the driver move to it. A new net is timed
# on the placement's estimate until it is routed and extracted. Returns the nets whose pins changed.
proc eco_repeat_long_wires {margin threshold} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set changed {}
  set done {}
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max \
    $margin -sort_by_slack]
  # Read every path first: a pin's arrival, and any edit, leave the paths found stale
  set paths {}
  foreach end $ends {
    lappend paths [list [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]] [lreverse [[$end path] pins]]]
  }
  foreach path $paths {
    lassign $path end_name slack pins
    for {set i 0} {$i + 1 < [llength $pins]} {incr i} {
      set drive [lindex $pins $i]
      set load [lindex $pins [expr {$i + 1}]]
      if {[$drive is_top_level_port] || [$load is_top_level_port]} continue
      set driver [sta::sta_to_db_pin $drive]
      set loaded [sta::sta_to_db_pin $load]
      if {![$driver isOutputSignal] || ![$loaded isInputSignal]} continue
      set net [$driver getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$loaded getNet] ne $net} continue
      if {[dict exists $done [$net getName]]} continue
      set wire 0.0
      foreach edge {rise fall} {
        set a [get_property $drive arrival_max_$edge]
        set b [get_property $load arrival_max_$edge]
        if {[string is double -strict $a] && [string is double -strict $b] && $b - $a > $wire} {
          set wire [expr {$b - $a}]
        }
      }
      if {$wire <= $threshold} continue
      dict set done [$net getName] [list $driver $loaded $wire [get_full_name $drive] $end_name $slack]
    }
  }
  set index 0
  dict for {key entry} $done {
    lassign $entry driver loaded wire drive_name end_name slack
    set net [$driver getNet]
    lassign [[$driver getInst] getLocation] dx dy
    lassign [[$loaded getInst] getLocation] lx ly
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $lx) + abs($y - $ly) < abs($x - $dx) + abs($y - $dy)} { lappend far $iterm }
    }
    # Names that no earlier round or call has used
    while {[$block findInst "wire_repeat$index"] ne "NULL" || [$block findNet "net_wire_repeat$index"] ne "NULL"} {
      incr index
    }
    set name "wire_repeat$index"
    set inst [odb::dbInst_create $block $master $name]
    set new [odb::dbNet_create $block "net_wire_repeat$index"]
    $inst setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new
    }
    [$inst findITerm Y] connect $new
    puts [format "eco: %s (%s) repeats %s after %.1f ps of wire from %s, driving %d of its loads, for %s at %.1f ps" \
      $name [$master getName] [$net getName] $wire $drive_name [llength $far] $end_name $slack]
    lappend changed [$net getName] [$new getName]
  }
  puts "eco: [dict size $done] long wires repeated"
  if {[dict size $done]} {
    # The new nets take the placement's estimate, every other net sign-off's extraction
    estimate_parasitics -placement
    eco_parasitics
  }
  return [lsort -unique $changed]
}
