# Reroute the nets of the router's last violations

# Take the wires off the nets that the router's report names and route them again, up to three rounds
# The router sometimes ends its 64 iterations on a single violation between two nets (an M4 end-of-line
# keep-out in the slice), which a fresh route of those nets alone clears in a few minutes.
global all_args
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 0} {$round < 3} {incr round} {
  set names {}
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        if {[lsearch -exact $names $name] < 0} { lappend names $name }
      }
    }
    close $handle
  }
  if {![llength $names]} break
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      puts "route_cleanup: $name is not a signal net of the block, left as routed"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "route_cleanup: round $round, [llength $names] nets named in the report, $cleared rerouted"
  if {!$cleared} break
  detailed_route {*}$all_args
}
