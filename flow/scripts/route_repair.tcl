# Router's last violations

# List the signal nets that a router report names
proc route_violation_nets {report} {
  set nets {}
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # Keep the escapes of bus bit brackets, which the database's names carry too
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set name [string range $source 4 end]
        if {$name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $handle
  return [list $count $nets]
}

# Route the nets at each violation again, in the router's own session
# The router can end its iterations on one or two markers between neighbouring macro pins, where the kit's deck
# passes. Loaded again from the database, the design has no guides and the router starts over, so the wires of
# the nets at the markers are taken off here, while the guides still stand, and only those nets are routed again.
# The passes are few and short, because a marker that stays after them is for sign-off's routing check to report.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
set repair_args [concat [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log] \
  [expr {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) : $::additional_args}] \
  -droute_end_iter 12]
for {set pass 0} {$pass < 3} {incr pass} {
  if {![file exists $report]} {
    utl::error FLW 951 "route_repair: no router report $report"
  }
  lassign [route_violation_nets $report] count nets
  puts "route_repair: pass $pass, $count violations, nets [join $nets {, }]"
  if {!$count} break

  # Take the wires off the signal nets
  set removed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 952 "route_repair: no net $name in the database"
      continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  if {!$removed} {
    puts "route_repair: no signal net to route again"
    break
  }
  detailed_route {*}$repair_args
}
