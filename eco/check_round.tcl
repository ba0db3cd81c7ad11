# Check of a round's routing, on the database that it wrote

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(DJE_ROOT)/eco/eco_steps.tcl

# The nets that the round's router routed
set file $::env(DJE_ECO_MORE_NETS).routed
if {![file exists $file]} {
  error "eco: the round wrote no list of routed nets $file"
}
set routed {}
foreach name [eco_read_list $file] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no routed net $name in the database"
  }
  dict set routed $name $net
}
puts "eco: checking the [dict size $routed] nets that the round routed"

set check [eco_check $routed $::env(DJE_ECO_MORE_NETS).start]
set count [eco_violations $check]
if {$count} {
  # The router does not see these markers (eco_more_keepouts), so freeing their nets routes them the same way
  # again: the next run of the round keeps its wires out of each marker's place instead
  set more [eco_more_keepouts $check]
  if {!$more} {
    # A marker that its keep-out did not clear lies where the routed net reaches a pin of a cell whose other pin is
    # on a held net (an M1 short between the two input pins of a NAND2 on the beat gate's path, runs/eco_top_fourth.rst):
    # the next run frees the held nets at the markers too, so that the router sees both
    if {![info exists ::eco_widen]} {
      set ::eco_widen {}
    }
    set more [eco_more_nets [eco_report_nets $check]]
  }
  if {$more} {
    set handle [open $::env(DJE_ECO_MORE_NETS).status w]
    puts $handle more
    close $handle
  } else {
    puts "eco: every marker already had a keep-out and its nets were freed, so another run would end the same"
  }
  error "eco: $count violations at the routed nets"
}
puts "eco: the check finds no violation at the routed nets"
