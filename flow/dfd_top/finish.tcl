# Top finish: the other test inputs back under case analysis for the final reports
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# The partitions' layouts for the GDS
set block_gds [lmap partition {dfd_slice dfd_selector} { string cat $repo_dir/build/$partition/6_final.gds }]
foreach file $block_gds {
  if {![file exists $file]} {
    error "no layout $file"
  }
}
