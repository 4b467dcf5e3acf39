# dfd_top functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tile banks have one Liberty view for every corner, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Functional mode holds both test controls at 0. The flow reads this file with the test controls and the scan
# inputs left free (flow_scan_free), so that they get buffers and the shift paths get hold repair.
set flow_scan_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$flow_scan_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Port drivers and loads
# The hand-off views are written without a driving cell, because write_timing_model would add its delay to every arc
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Tile stream
set tile_inputs [get_ports {tile_tdata[*] tile_tvalid tile_tlast tile_tuser}]
set_input_delay {*}$core_outside -max 356 $tile_inputs
set_input_delay {*}$core_outside -min 0 $tile_inputs
set_output_delay {*}$core_outside -max 356 [get_ports tile_tready]
set_output_delay {*}$core_outside -min 0 [get_ports tile_tready]

# Depth stream
set depth_outputs [get_ports {depth_tdata[*] depth_tvalid depth_tlast}]
set_output_delay {*}$core_outside -max 444 $depth_outputs
set_output_delay {*}$core_outside -min 0 $depth_outputs
set_input_delay {*}$core_outside -max 444 [get_ports depth_tready]
set_input_delay {*}$core_outside -min 0 [get_ports depth_tready]

# AHB-Lite slave, reset included
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan outputs, chains 0 to 11 on core_clk and 12 on fab_clk
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$fab_outside -max 3000 [get_ports {scan_out[12]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[12]}]

# The test controller holds the scan inputs in functional mode, where scan_en at 0 ignores them anyway.
# In the flow, scan_en gets a bound for its buffers and no hold check, because it is static in functional mode
# and changes only between shift and capture, long before the next shift edge. The scan inputs keep the shift
# budget so that their hold is repaired.
if {$flow_scan_free} {
  set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports scan_en]
  # Its bound is on core_clk, and the crossing's bound below would otherwise take it to the fabric registers
  # as well. Their scan_en pins get buffers from the design repair and are timed in shift mode at sign-off.
  set_false_path -from [get_ports scan_en] -to [get_clocks fab_clk]
  # test_mode is static in both modes (0 in func, 1 in shift), so no path from it is ever timed at sign-off.
  # The flow leaves it free only so that it gets a port buffer, and gives its paths no timing.
  set_false_path -from [get_ports test_mode]
  # With test_mode free, core_rst_n also reaches every core register through the synchronizers' test bypass,
  # which case analysis closes at sign-off. Only the pin's functional path, to the first stages, stays timed.
  set bypass_ends [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D && full_name !~ *first_stage_reg/D"]
  set gate_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  set_false_path -from [get_ports core_rst_n] -to [concat $bypass_ends $gate_enables]
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
  set_input_delay {*}$core_outside -max 444 $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_input_delay {*}$fab_outside -max 444 [get_ports {scan_in[12]}]
  set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[12]}]
} else {
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# scan_out carries no data while scan_en is 0, so only the shift-mode file times it
set_false_path -to [get_ports {scan_out[*]}]

# Core reset
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
# core_rst_n has no defined phase and only feeds the reset synchronizer, so it is bounded to one period instead
set_max_delay 889 -ignore_clock_latency -from [get_ports core_rst_n]
# Functional mode drops its hold check. Shift mode times the same pin for hold at the first stage (run s7: -40.4
# ps at SS), so the flow keeps the check, and hold repair then pads that one path for both modes.
if {!$flow_scan_free} {
  set_false_path -hold -from [get_ports core_rst_n]
}

# Clock-domain crossings
# Every crossing is a toggle handshake or a synchronizer, and its payload is held while the toggle travels.
# One core period bounds payload and toggle alike on either side, so setup keeps a bound and hold is dropped.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same bound from the fabric side, for the requests, their payload and the fabric reset
set_max_delay 889 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
