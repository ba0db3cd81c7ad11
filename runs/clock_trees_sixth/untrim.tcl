# Undo the clock trim's threshold swaps

# The final report's session gives the latest routed groups SLVT drivers (6_trim.txt). Each goes back to its LVT
# cell here, which has the same footprint, so that the routed groups compare with the global route's.
set block [ord::get_db_block]
set handle [open $::env(RESULTS_DIR)/6_trim.txt]
set count 0
foreach line [split [read $handle] \n] {
  if {[llength $line] != 2} continue
  lassign $line name master
  regsub {_SL$} $master {_L} original
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $original]
  incr count
}
close $handle
puts "untrim: $count drivers back to LVT"
