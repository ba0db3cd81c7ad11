# Stage report after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DJE_REPORT_ODB) $::env(DJE_REPORT_SDC)
set report $::env(DJE_REPORT)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

# Annotate the parasitics
# A SPEF is read once for each corner, because a single read_spef leaves the fast corner on estimates.
if {[info exists ::env(DJE_REPORT_SPEF)] && $::env(DJE_REPORT_SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(DJE_REPORT_SPEF)
  }
  set parasitics "extracted ([file tail $::env(DJE_REPORT_SPEF)])"
} else {
  # Clock wires on the layers of the level's clock routing (DJE_CLOCK_LAYERS, as flow/scripts/cts_setup.tcl)
  if {[llength $::env(DJE_CLOCK_LAYERS)] == 1} {
    set_wire_rc -clock -layer $::env(DJE_CLOCK_LAYERS)
  } else {
    set_wire_rc -clock -layers $::env(DJE_CLOCK_LAYERS)
  }
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on $::env(DJE_CLOCK_LAYERS)"
}

# Collect the clock sinks
# Flops and memory clock pins count. Clock gates are part of the tree, and a slice's pin is timed inside it.
proc sink_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach terminal {clk rclk wclk} {
      set pin [get_pins -quiet [$inst getName]/$terminal]
      if {[llength $pin]} { lappend pins $pin }
    }
  }
  return $pins
}

# Measure the clock arrivals at each corner
# Late is the slowest rising arrival with the late derate, early the fastest with the early derate.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock corner edge
        if {$clock ne "clk"} continue
        dict lappend found $corner,$side $time
        dict set found $corner,$side,[get_full_name $pin] $time
      }
    }
  }
  return $found
}

sta::worst_slack_cmd max
set pins [sink_pins]
set times [arrivals $pins]
set macro_pins {}
foreach pin $pins {
  if {![string match */CLK [get_full_name $pin]]} { lappend macro_pins [get_full_name $pin] }
}

# Count the cells
set counts [dict create logic 0 physical 0 LVT 0 SLVT 0 RVT 0 hold 0 clock 0]
set hold_masters {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts logic
  regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt
  dict incr counts [dict get {L LVT SL SLVT R RVT} $vt]
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
    dict incr hold_masters $name
  }
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    dict incr counts clock
  }
}

# Count the hold buffers in front of the macro inputs
set macro_hold 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      incr macro_hold
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

# Write the summary
set handle [open ${report}_summary.txt w]
proc line {handle label value} {
  puts $handle [format "%-28s %s" $label $value]
  puts [format "%-28s %s" $label $value]
}
line $handle "stage" "[file tail $::env(DJE_REPORT_ODB)], mode flow"
line $handle "parasitics" $parasitics
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  line $handle "worst setup slack $corner" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  line $handle "total setup slack $corner" [format "%.1f ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  line $handle "worst hold slack $corner" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
foreach corner {slow fast} {
  set late [tcl::mathfunc::max {*}[dict get $times $corner,max]]
  set late_low [tcl::mathfunc::min {*}[dict get $times $corner,max]]
  set early [tcl::mathfunc::min {*}[dict get $times $corner,min]]
  line $handle "clk insertion $corner" [format "%.1f ps latest late" [sta::time_sta_ui $late]]
  line $handle "clk skew $corner" [format "%.1f ps latest late less earliest early" [sta::time_sta_ui [expr {$late - $early}]]]
  line $handle "clk spread $corner" [format "%.1f ps of late arrivals, %.1f to %.1f ps" \
    [sta::time_sta_ui [expr {$late - $late_low}]] [sta::time_sta_ui $late_low] [sta::time_sta_ui $late]]
  foreach pin $macro_pins {
    line $handle "  $pin" [format "%.1f ps late, %.1f ps early" \
      [sta::time_sta_ui [dict get $times $corner,max,$pin]] [sta::time_sta_ui [dict get $times $corner,min,$pin]]]
  }
}
line $handle "clock sinks" "[llength $pins], [llength $macro_pins] of them macro pins"
line $handle "standard cell area" [format "%.1f um2, taps and fill left out" $cell_area]
line $handle "logic cells" [dict get $counts logic]
foreach vt {LVT SLVT RVT} {
  line $handle "$vt cells" [format "%d (%.1f%%)" [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / [dict get $counts logic]}]]
}
line $handle "clock tree cells" "[dict get $counts clock] (clkbuf, clkload)"
line $handle "hold buffers" "[dict get $counts hold] ([join [lsort -stride 2 -index 0 $hold_masters] { }])"
line $handle "  before macro inputs" $macro_hold
close $handle

# Write the worst paths
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {input_pins} \
  -digits 1 > ${report}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {input_pins} \
  -digits 1 > ${report}_hold.txt
