# dfd_top scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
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

# Shift mode holds scan_en and test_mode at 1, which opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
# The hand-off views are written without a driving cell, because write_timing_model would add its delay to every arc
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# Core-domain ports and chains 0 to 11
set core_inputs [get_ports {core_rst_n tile_tdata[*] tile_tvalid tile_tlast tile_tuser depth_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {tile_tready depth_tdata[*] depth_tvalid depth_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric-domain ports and chain 12
set fab_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[12]}]
set fab_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[12]}]
set_input_delay {*}$fab_outside -max 3000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set_output_delay {*}$fab_outside -max 3000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# Clock-domain crossings
# No chain mixes the clocks, and the functional crossings between registers keep the bound of one core period.
# Ports are left out, because test_mode bypasses the reset synchronizers and a reset pin then reaches the other domain.
set_max_delay 889 -ignore_clock_latency -from [all_registers -clock core_clk] -to [all_registers -clock fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The same bound from the fabric side
set_max_delay 889 -ignore_clock_latency -from [all_registers -clock fab_clk] -to [all_registers -clock core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
