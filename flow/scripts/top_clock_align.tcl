# Top clock alignment

# Read the slice's mean late latency at SS
# The views are written with the slew that the pin drivers deliver, and the slice's mean late arrival from its
# pin is written beside them. The midpoint of the earliest early and the latest late arrival, which the view's
# clock tree paths give, lies some 25 ps below that mean, and a top balanced to it clocked its own registers early.
proc top_slice_latency {} {
  set latency_file [file join [file dirname $::env(SLICE_LIB_SS)] dje_slice_clock_SS.txt]
  if {![file exists $latency_file]} {
    utl::error FLW 942 "top_cts: no slice clock latency in $latency_file"
  }
  set latency_handle [open $latency_file]
  set slice_clock [read $latency_handle]
  close $latency_handle
  if {![regexp {late_mean ([0-9.]+)} $slice_clock -> slice_latency]} {
    utl::error FLW 943 "top_cts: no late_mean in $latency_file"
  }
  puts [format "top_cts: slice mean late latency %.1f ps" $slice_latency]
  return $slice_latency
}

# List the slices' clock pins
proc top_slice_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dje_slice"} {
      lappend pins [list [$inst getName] clk]
    }
  }
  return $pins
}

# Mean late arrival at the top's own sinks and at the slices' flops
proc top_arrivals {block slice_pins slice_latency} {
  set sum 0.0
  set count 0
  dict for {driver pins} [cts_sink_groups $block] {
    foreach pin $pins {
      set sum [expr {$sum + [cts_late_arrival $pin]}]
      incr count
    }
  }
  set slice_sum 0.0
  foreach pin $slice_pins {
    set slice_sum [expr {$slice_sum + [cts_late_arrival [join $pin /]] + $slice_latency}]
  }
  return [list [expr {$sum / $count}] [expr {$slice_sum / [llength $slice_pins]}]]
}

# Balance the top's registers against the slices' flops
# Each round adds one BUFx4 to the register tree's first stage, or to the trunk's when the slices come first, until
# the two means lie within half a buffer's delay (13 ps) or the later side changes.
proc top_align_registers {block label slice_pins slice_latency} {
  set port_box [[$block findBTerm clk] getBBox]
  set location [list [ord::dbu_to_microns [$port_box xCenter]] [ord::dbu_to_microns [$port_box yMax]]]
  set delay_index 0
  set last_sign 0
  for {set round 0} {$round < 40} {incr round} {
    sta::worst_slack_cmd max
    lassign [top_arrivals $block $slice_pins $slice_latency] top_mean slice_mean
    set difference [expr {$slice_mean - $top_mean}]
    puts [format "%s: round %d, top sinks %.1f ps, slice flops %.1f ps, difference %.1f ps" \
      $label $round $top_mean $slice_mean $difference]
    set sign [expr {$difference > 0 ? 1 : -1}]
    if {abs($difference) < 13.0 || $sign == -$last_sign} break
    set last_sign $sign
    set stage [expr {$difference > 0 ? "clkbuf_trunk_registers" : "clkbuf_trunk_root_0"}]
    set input_pin [get_pins $stage/A]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] \
      -net [get_nets -of_objects $input_pin] -load_pins $input_pin -location $location \
      -buffer_name clkbuf_delay_${label}_$delay_index -net_name clknet_delay_${label}_$delay_index
    [[[$block findInst $stage] findITerm A] getNet] setSigType CLOCK
    incr delay_index
    estimate_parasitics -placement
  }
}
