# Top finish: the other test inputs back under case analysis for the final reports, and a last setup repair

# Test inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Last setup repair
# The ECO's detailed route left one path 0.24 ps past the setup limit in t23 (func, SS). Cells on failing paths
# go to a faster Vt of the same footprint, timed on the ECO database's extraction. The kit's Vt variants differ
# only in their implant layer, so the wires stay as they are. The global router is opened first, because a swap
# without it crashed in the router's callback for changed nets, and it is never closed, because closing it drops
# the wires of those nets; routing them again with the other wires in place drew 503,016 violations in the
# detailed router's first pass.
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_eco.spef
read_spef -corner ss $build_dir/6_eco.spef
read_spef -corner ff $build_dir/6_eco.spef

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence vt_swap -match_cell_footprint
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    puts "finish: [$inst getName] from [dict get $masters [$inst getName]] to [[$inst getMaster] getName]"
  }
}

# The partitions' layouts for the GDS
set block_gds [lmap partition {dfd_slice dfd_selector} { string cat $repo_dir/build/$partition/6_final.gds }]
foreach file $block_gds {
  if {![file exists $file]} {
    error "no layout $file"
  }
}
