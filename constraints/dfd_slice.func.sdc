# dfd_slice functional mode (ps, fF)

set_units -time ps -capacitance fF

# core_clk
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kernel SRAM has one Liberty view for every corner, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Functional mode holds scan shift off. The flow reads this file with scan_en left free (flow_scan_free), so
# that scan_en gets a buffer tree and the shift paths get hold repair.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# The partition's views are written without a driving cell, because write_timing_model would add its delay to every arc
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets: the top's share of the cycle at these pins, from the bus plan
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Broadcast column, slice number and reset from the top
set_input_delay {*}$outside -max 200 [get_ports {col_data[*] slice_id[*] core_rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {col_data[*] slice_id[*] core_rst_n}]

# Cost beat to the selector
set_output_delay {*}$outside -max 250 [get_ports {cost_valid cost_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cost_valid cost_data[*]}]

# Scan chains
set_input_delay {*}$outside -max 444 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en in the flow only: a bound for its buffer tree and no hold check, because it is static in functional
# mode and changes only between shift and capture, long before the next shift edge. The bound is taken from
# the mean register arrival, while the clock gates that scan_en also reaches are clocked about 150 ps earlier.
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
