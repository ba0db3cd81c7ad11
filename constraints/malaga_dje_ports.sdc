# Top-level port budgets

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
# The timing ECO's round may count the budgets of clk from another register of the top, the one nearest the mean
# arrival over every level, for one repair step (eco/eco_steps.tcl, eco_flat_reference_pin). Sign-off and the flow
# never set ::dje_clk_reference_pin.
# With it the round may also set ::dje_clk_reference_offset, the late and early arrival of flat timing's own
# reference register (a slice register) less those of that top register, so that the budgets of clk count from
# flat timing's reference arrival itself. Every offset is 0 at sign-off and in the flow.
set clk_offset {in_max 0 in_min 0 out_max 0 out_min 0}
if {[info exists ::dje_clk_reference_pin]} {
  set clk_outside [list -clock clk -reference_pin [get_pins $::dje_clk_reference_pin]]
  if {[info exists ::dje_clk_reference_offset]} {
    set clk_offset $::dje_clk_reference_offset
  }
}
set hclk_outside [at_mean_arrival hclk]

# Probe stream, 40% of clk
set probe_late [expr {0.40 * $clk_period}]
set_input_delay {*}$clk_outside -max [expr {$probe_late + [dict get $clk_offset in_max]}] [get_ports {s_axis_probe_tvalid s_axis_probe_tdata[*] s_axis_probe_tkeep[*]}]
set_input_delay {*}$clk_outside -min [dict get $clk_offset in_min] [get_ports {s_axis_probe_tvalid s_axis_probe_tdata[*] s_axis_probe_tkeep[*]}]
set_output_delay {*}$clk_outside -max [expr {$probe_late + [dict get $clk_offset out_max]}] [get_ports s_axis_probe_tready]
set_output_delay {*}$clk_outside -min [dict get $clk_offset out_min] [get_ports s_axis_probe_tready]

# Result stream, 45% of clk
set result_late [expr {0.45 * $clk_period}]
set_input_delay {*}$clk_outside -max [expr {$result_late + [dict get $clk_offset in_max]}] [get_ports m_axis_result_tready]
set_input_delay {*}$clk_outside -min [dict get $clk_offset in_min] [get_ports m_axis_result_tready]
set_output_delay {*}$clk_outside -max [expr {$result_late + [dict get $clk_offset out_max]}] [get_ports {m_axis_result_tvalid m_axis_result_tdata[*] m_axis_result_tkeep[*]}]
set_output_delay {*}$clk_outside -min [dict get $clk_offset out_min] [get_ports {m_axis_result_tvalid m_axis_result_tdata[*] m_axis_result_tkeep[*]}]

# Dictionary load stream, 55% of clk
set dict_late [expr {0.55 * $clk_period}]
set_input_delay {*}$clk_outside -max [expr {$dict_late + [dict get $clk_offset in_max]}] [get_ports {s_axis_dict_tvalid s_axis_dict_tdata[*] s_axis_dict_tuser[*] s_axis_dict_tlast}]
set_input_delay {*}$clk_outside -min [dict get $clk_offset in_min] [get_ports {s_axis_dict_tvalid s_axis_dict_tdata[*] s_axis_dict_tuser[*] s_axis_dict_tlast}]
set_output_delay {*}$clk_outside -max [expr {$dict_late + [dict get $clk_offset out_max]}] [get_ports s_axis_dict_tready]
set_output_delay {*}$clk_outside -min [dict get $clk_offset out_min] [get_ports s_axis_dict_tready]

# AHB-Lite, 50% of hclk
# hresetn is a synchronous input of the hclk domain, so it takes the AHB-Lite budget.
set ahb_late [expr {0.50 * $hclk_period}]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$hclk_outside -max $ahb_late $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max $ahb_late [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Scan chains, 20% of the chain's clock in every mode
# Chains 0 to 5 pass straight through the slices, whose views time their scan pins in every mode, so the
# share is kept small enough for a slice arc and the spine wire to fit a functional period.
set scan_share 0.20
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max [expr {$scan_share * $clk_period + [dict get $clk_offset in_max]}] $clk_scan_in
set_input_delay {*}$clk_outside -min [dict get $clk_offset in_min] $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {$scan_share * $clk_period + [dict get $clk_offset out_max]}] $clk_scan_out
set_output_delay {*}$clk_outside -min [dict get $clk_offset out_min] $clk_scan_out
set_input_delay {*}$hclk_outside -max [expr {$scan_share * $hclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$hclk_outside -max [expr {$scan_share * $hclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[7]}]

# Test controls, timed only in the flow's own mode
# Both stay constant within a mode, so they get no external delay. The flow times them only so that the shift
# paths behind them get hold repair, and their paths to hclk registers count as crossings.
if {$top_mode eq "flow"} {
  set_input_delay {*}$clk_outside -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
}
