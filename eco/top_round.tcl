# Timing ECO round on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(DJE_ROOT)/eco/eco_steps.tcl
set_dont_use $::env(DONT_USE_CELLS)
set setup_margin $::env(DJE_ECO_SETUP_MARGIN)
set hold_margin $::env(DJE_ECO_HOLD_MARGIN)
puts "eco: malaga_dje at $::env(DJE_CLK_PERIOD) ps, setup margin $setup_margin ps, hold margin $hold_margin ps"
# With DJE_ECO_SWAPS_ONLY at 1 the round only swaps Vt twins, which keep every wire, so it routes nothing and its
# timing is sign-off's parasitics throughout. It then fails unless setup, hold, slew and capacitance are met at 0.
set swaps_only [expr {[info exists ::env(DJE_ECO_SWAPS_ONLY)] && $::env(DJE_ECO_SWAPS_ONLY) eq 1}]
# repair_timing swaps the inputs of commutative gates even with -sequence vt_swap, which moves pins to other nets.
# The round times such a net on an estimate until it is routed again, and that read too much: in signoff_run23's
# repair after routing one pin swap on the ready_q path took the round's setup from -14.1 to +13.4 ps, and sign-off
# read -17.5 ps on the routed result (runs/eco_pin_swap.rst). So no repair_timing of the round swaps pins; a cell
# whose pins still move to other nets has those nets routed again (eco_rewired), and a round of swaps alone fails.
set pin_swaps -skip_pin_swap
if {$swaps_only} {
  puts "eco: Vt swaps only"
}
puts "eco: slice views $::env(SLICE_LIB_SS) and $::env(SLICE_LIB_FF)"

# Write the flow's constraints at the ECO period
eco_constraints flow
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Time func at SS and FF on sign-off's parasitics, with the ECO slice's views
# The constraints are read twice: the budgets count from the register nearest the mean clock arrival, which the
# first reading measures without the extracted wires (signoff_run13's top: setup -22.0 ps at the first reading,
# -3.2 ps at the second and at sign-off).
eco_constraints func
eco_parasitics
eco_constraints func
eco_parasitics
eco_report "with the views as written"
# Raise the views' input checks to flat timing's (eco/view_corrections.py): the views leave out the derates
eco_view_corrections
eco_report "before the round"
eco_worst_paths "before the round"

set before [eco_snapshot]
set unwired [eco_unwired]

# Open incremental global routing before the first edit, and keep the wires aside
# A resize without it crashes in the global router's callback.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set kept [eco_detach_wires]

# Swap LVT to SLVT on the failing paths
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap {*}$pin_swaps -verbose
eco_report "after the Vt swaps"

# Swap again with the budgets of clk counted from the mean arrival over every level
# Sign-off's SDC counts them from the top's register nearest the mean of the registers that it sees, which leaves out
# the slices' registers behind their views; these sit later than the top's own, so flat timing counts the budgets
# from a register 28.5 ps later at SS, and the inputs of clk lose that much of their budget there (eco_top_third:
# flat setup -10.1 ps on 10 dictionary load inputs that the views give +18.4 ps). Setup is repaired against both
# references; the later steps, and hold above all, time with sign-off's.
set ::dje_clk_reference_pin [eco_flat_reference_pin]
eco_constraints func
eco_parasitics
eco_report "with the budgets of clk from the mean over every level"
set ::eco_split_nets {}
if {!$swaps_only} {
  # Take the failing paths off hold buffers that other loads of their stem need (eco_split_hold_stems)
  set ::eco_split_nets [eco_split_hold_stems $setup_margin]
  eco_report "after the loads were taken off hold buffers, budgets of clk from the mean over every level"
  # Repeat the long wires of the failing paths (eco_repeat_long_wires): over 50 ps of wire from one driver to one
  # load, twice the delay of a buffer stage here, or over 20 ps with an edge of over 100 ps at the load, a repeater
  # halfway gains more than it costs
  lappend ::eco_split_nets {*}[eco_repeat_long_wires $setup_margin 50 20 100]
  eco_report "after the long wires were repeated, budgets of clk from the mean over every level"
}
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap {*}$pin_swaps -verbose
eco_report "after the Vt swaps, budgets of clk from the mean over every level"
set flat_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
# The clock gate enables of the dictionary load's beat gate are driven from s_axis_dict_tvalid through cells that
# are SLVT already, so the rest takes sizing (eco_top_fourth: -7.6 ps left after the swaps alone)
if {!$swaps_only && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap {*}$pin_swaps -verbose
  eco_report "after resizing, budgets of clk from the mean over every level"
}
unset ::dje_clk_reference_pin
eco_constraints func
eco_parasitics
eco_report "after the repair against both references, with sign-off's budgets"
if {!$swaps_only} {
  lappend ::eco_split_nets {*}[eco_split_hold_stems $setup_margin]
  lappend ::eco_split_nets {*}[eco_repeat_long_wires $setup_margin 50 20 100]
  eco_report "after the long wires were repeated, with sign-off's budgets"
}

# Repair slew and capacitance ahead of the other setup edits, which then time the new buffers
# The slice inputs carry the views' max_transition of 60 ps, and the scan enable's tree feeds clock gates whose SE
# pins are held in func.
report_check_types -max_slew -max_capacitance -violators > /dev/null
if {!$swaps_only && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  # Read sign-off's parasitics again after a placement estimate, so that the untouched nets keep them and
  # repair_design estimates only the nets that it changes. Without that it builds its trees from the global
  # routes and stops on a net whose guides reach only part of its pins (RSZ-0074).
  estimate_parasitics -placement
  eco_parasitics
  # With the round's own margins (DJE_ECO_SLEW_MARGIN, DJE_ECO_CAP_MARGIN), since a net that the round changes is
  # routed only after it, and its routed wire can be longer than the estimate: on signoff_run10's top, a slice
  # input repaired to the limit read 66.0 ps against 60 ps at sign-off once routed, 10% over (runs/route_repair_first.rst).
  # The flow's 40% margin, which covers a whole estimate, found 1,370 nets to buffer there (runs/route_repair_second.rst).
  repair_design -slew_margin [eco_margin DJE_ECO_SLEW_MARGIN] -cap_margin [eco_margin DJE_ECO_CAP_MARGIN] -verbose
  eco_report "after the slew repair"
  eco_upsize_slew_drivers
  report_check_types -max_slew -max_capacitance -violators
}

# Resize where the swaps fall short
if {!$swaps_only && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap,sizeup,swap {*}$pin_swaps -verbose
  eco_report "after resizing"
}

# Buffer only the paths that still fail
if {!$swaps_only && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning {*}$pin_swaps -verbose
  eco_report "after buffering"
}

# Repair hold at FF in func
# The HB delay cells are freed for hold, as in the tree stage, and barred again after.
if {!$swaps_only && [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
  set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
  eco_report "after hold repair"
}
eco_report "after the edits, func"
eco_worst_paths "after the edits"
set func_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set func_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_check_types -max_slew -max_capacitance -violators > /dev/null
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Check hold in shift
# New nets have no extracted wire here, which makes their cells faster, so this reading is on the safe side.
eco_constraints shift
eco_parasitics
eco_report "after the edits, shift"
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {!$swaps_only && $shift_hold < 0} {
  repair_timing -hold -hold_margin $hold_margin -verbose
  eco_report "after shift hold repair"
}

# Judge a round of swaps alone
if {$swaps_only} {
  set misses {}
  foreach {figure text} [list $flat_setup "setup with the budgets of clk from the mean over every level" \
                           $func_setup "setup in func" $func_hold "hold in func" $shift_hold "hold in shift"] {
    if {$figure < 0} {
      lappend misses [format "%s %.1f ps" $text $figure]
    }
  }
  if {$electrical > 0} {
    lappend misses "$electrical slew or capacitance violations in func"
  }
  set rewired [eco_rewired $before]
  if {[dict size $rewired]} {
    lappend misses "[dict size $rewired] cells with pins moved to other nets ([join [dict keys $rewired] {, }])"
  }
  if {[llength $misses]} {
    error "eco: Vt swaps alone leave [join $misses {, }]"
  }
  puts "eco: Vt swaps alone meet setup, hold, slew and capacitance"
}

# Legalize the touched cells and route their nets again, with the nets named in DJE_ECO_REROUTE_NETS and in the
# router report DJE_ECO_REROUTE_REPORT, and those that an earlier run of the round listed in DJE_ECO_MORE_NETS
eco_legalize $before
eco_attach_wires $kept
set freed [concat [eco_report_net_names $::env(DJE_ECO_REROUTE_REPORT)] [eco_listed_nets]]
eco_unroute $before [concat $::env(DJE_ECO_REROUTE_NETS) $freed $::eco_split_nets]
set kept [eco_detach_wires]
global_route -end_incremental
eco_attach_wires $kept
# The nets freed at the router's violations get a gcell more of room on every side
eco_widen_guides $freed 0.6
# Keep the database of a router run that stopped, for its diagnosis
set stopped [catch {eco_route $unwired} violations]

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database where the final report expects the filled one
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if {$stopped} {
  error "eco: routing stopped: $violations"
}
if {$violations} {
  error "eco: $violations router violations left"
}
