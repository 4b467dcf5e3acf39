# Top finish: the other test inputs back under case analysis for the final reports
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]
