# Take balancing cells off the late groups on the global route

# The tree stage put up to three BUFx6f cells (about 16.5 ps each at SS) in front of each early gate's clock pin.
# Each group whose mean late arrival on the global route stands more than a tolerance after the target loses
# the cells of its chain that it can spare, so no wire but the chain's own changes.
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(DJE_ROOT)/flow/scripts/top_grt_layers.tcl
set block [ord::get_db_block]
set step [expr {[info exists ::env(DJE_EXP_BALANCE_STEP)] ? $::env(DJE_EXP_BALANCE_STEP) : 16.5}]
set tolerance [expr {[info exists ::env(DJE_EXP_BALANCE_TOLERANCE)] ? $::env(DJE_EXP_BALANCE_TOLERANCE) : 5.0}]

# Read the global route from the database
estimate_parasitics -global_routing

# Set the target from the slices' latest flop
# The slice view gives its flops' latest late arrival from its pin.
set handle [open $::env(DJE_EXP)/abstract/dje_slice_clock_SS.txt]
regexp {late_max ([0-9.]+)} [read $handle] -> slice_late_max
close $handle
sta::worst_slack_cmd max
set slice_pin_late 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dje_slice"} {
    set slice_pin_late [expr {max($slice_pin_late, [cts_late_arrival [$inst getName]/clk])}]
  }
}
set target [expr {$slice_pin_late + $slice_late_max}]
puts [format "grt_balance: target %.1f ps, the slices' latest flop on the global route" $target]

# Chain of single-load balancing cells in front of a driver, nearest first
proc balance_chain {block driver} {
  set inst [$block findInst $driver]
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set chain {}
  while {1} {
    set net [[$inst findITerm $input] getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} break
    set cell [$source getInst]
    if {![string match clkbuf_balance_* [$cell getName]]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    lappend chain $cell
    set inst $cell
    set input A
  }
  return $chain
}

# Take a buffer out: its loads go to its input net
proc take_out {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Remove the cells that each late group can spare
# Every mean is taken before the first change, so that no edit waits for the timing of another.
set means {}
dict for {driver pins} [cts_sink_groups $block] {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [cts_late_arrival $pin]}] }
  dict set means $driver [expr {$sum / [llength $pins]}]
}
set removed 0
set groups_changed 0
global_route -start_incremental
dict for {driver mean} $means {
  if {$mean <= $target + $tolerance} continue
  set chain [balance_chain $block $driver]
  set count [expr {min([llength $chain], int(round(($mean - $target) / $step)))}]
  if {$count < 1} continue
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    puts [format "grt_balance: %s at %.1f ps, takes out %s" $driver $mean [$buffer getName]]
    take_out $buffer
    incr removed
  }
  incr groups_changed
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_balance: $removed balancing cells taken out in front of $groups_changed groups"

# Check that every group driver's input net has a route again
set unrouted 0
foreach driver [dict keys $means] {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} continue
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set net [[$inst findITerm $input] getNet]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
    incr unrouted
    puts "grt_balance: [$net getName] has no guides"
  }
}
puts "grt_balance: $unrouted input nets without guides"
if {[info exists ::env(DJE_EXP_WRITE)]} {
  write_db $::env(DJE_EXP_WRITE)
}
