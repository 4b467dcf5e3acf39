# Top ECO: electrical and timing repair on extracted parasitics

# Timing repair in the route stage cloned and unbuffered parts of the scan-enable tree to the depth output's
# registers in the east channel, and no electrical repair followed it (run t16: 86 pins over the kit's 320 ps
# limit, worst 497 ps at SE pins of u_depth_output). The limit is set on the design, so that it holds at the
# partitions' pins as well.
# The ECO holds scan_en at 0, so that its nets carry no transition and electrical repair passes them by (a first
# try of this stage repaired 6 nets and left every SE pin as it was). The hold is lifted for that repair alone.
set_max_transition 320 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# The column reader's paths into the launch register (t16: -8.97 ps at launch_low[50]) and hold at both corners
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6 -max_buffer_percent $hold_buffer_percent

report_check_types -max_slew -max_capacitance -violators > [report_file eco.electrical.rpt]
