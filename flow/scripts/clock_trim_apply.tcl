# Clock trim swaps

# Apply the swaps that flow/scripts/clock_trim.tcl chose on the routed extraction
set trim_file $::env(RESULTS_DIR)/6_trim.txt
if {![file exists $trim_file]} {
  error "clock_trim_apply: no swap list $trim_file"
}
set block [ord::get_db_block]
set count 0
set handle [open $trim_file]
while {[gets $handle line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "clock_trim_apply: cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "clock_trim_apply: $count drivers swapped"
