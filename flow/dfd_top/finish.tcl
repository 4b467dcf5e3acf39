# Top finish: the other test inputs back under case analysis for the final reports, and a last setup repair

# Test inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Last setup repair
# The ECO's detailed route left one path 0.24 ps past the setup limit in t23 (func, SS). While the worst setup
# path's slack is under finish_setup_threshold (the level's config), its slowest RVT or LVT cell goes to SLVT,
# timed on the ECO database's extraction. The kit's Vt variants differ only in their implant layer, so the wires stay as they are.
# repair_timing can't do this here: without the global router open it crashed in the router's callback for
# changed nets, and with it open it dropped those nets' wires, and routing them again among the other wires drew
# 503,016 violations in the detailed router's first pass. replace_cell with the router open keeps them.
# The extraction runs in a session of its own, because extracting here drops the router's patches from the layout
# that this stage writes (t24's first GDS lacked 8 of them, and LVS failed on it).
set extract_script $build_dir/logs/finish_extract.tcl
set file [open $extract_script w]
puts $file "source $flow_dir/common.tcl"
puts $file "read_views SS"
puts $file "read_db $build_dir/$routed"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $file "write_spef $build_dir/[file rootname $routed].spef"
close $file
file delete -force $build_dir/[file rootname $routed].spef
exec env LEVEL=$level BUILD_DIR=$build_dir THREADS=$threads openroad -no_init -exit $extract_script \
  > $build_dir/logs/finish_extract.log 2>@1
if {![file exists $build_dir/[file rootname $routed].spef]} {
  error "finish: the ECO database was not extracted, see $build_dir/logs/finish_extract.log"
}
read_spef -corner ss $build_dir/[file rootname $routed].spef
read_spef -corner ff $build_dir/[file rootname $routed].spef
global_route -start_incremental

# The worst setup path as sign-off reads it: a session with SS alone, the extraction read before the
# constraints, so that the port budgets count from the register nearest the mean on the extracted arrivals at SS.
# This session has both corners loaded and read its constraints before the extraction, and in t31 it read +8.21 ps
# where sign-off read +5.49 ps, on an input path (depth_tready): re-reading the constraints here gave +6.15 ps,
# and only a session with SS alone gave sign-off's figure, because with two corners loaded the port budgets'
# reference is the register nearest the mean at both. The current database goes to that session each time.
set timing_script $build_dir/logs/finish_timing.tcl
set file [open $timing_script w]
puts $file "source $flow_dir/common.tcl"
puts $file "set ::clock_tree_built 1"
puts $file "read_views SS"
puts $file "read_db $build_dir/logs/finish_timing.odb"
puts $file "read_spef $build_dir/[file rootname $routed].spef"
puts $file "read_constraints func"
puts $file "set_case_analysis 0 \[get_ports {scan_en test_mode scan_in\[*\]}\]"
puts $file {
set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
if {$path_end eq ""} {
  error "finish: no setup path is timed"
}
set slack [sta::time_sta_ui [$path_end slack]]
sta::redirect_string_begin
sta::report_path_end $path_end
set text [sta::redirect_string_end]
set cells {}
set data [string range $text 0 [string first "data arrival time" $text]]
foreach line [split $data \n] {
  if {[regexp {^\s+([-0-9.]+)\s+[-0-9.]+ [v^] (\S+)/\S+ \((\S+)_ASAP7_75t_(R|L)\)} $line -> delay inst cell vt]
      && ![regexp {^(SDF|DFF|ICG)} $cell]} {
    lappend cells [list $delay $inst ${cell}_ASAP7_75t_SL]
  }
}
set out [open $::build_dir/logs/finish_timing.result w]
puts $out [list $slack [lsort -real -decreasing -index 0 $cells]]
close $out
}
close $file

proc worst_setup_path {} {
  write_db $::build_dir/logs/finish_timing.odb
  file delete -force $::build_dir/logs/finish_timing.result
  exec env LEVEL=$::level BUILD_DIR=$::build_dir THREADS=$::threads openroad -no_init -exit $::timing_script \
    > $::build_dir/logs/finish_timing.log 2>@1
  if {![file exists $::build_dir/logs/finish_timing.result]} {
    error "finish: the sign-off timing session gave no result, see $::build_dir/logs/finish_timing.log"
  }
  set file [open $::build_dir/logs/finish_timing.result]
  set result [read $file]
  close $file
  return [string trim $result]
}

for {set count 0} {$count < 20} {incr count} {
  lassign [worst_setup_path] slack cells
  if {$slack >= $finish_setup_threshold || ![llength $cells]} break
  lassign [lindex $cells 0] delay inst master
  puts "finish: setup $slack ps, $inst to $master"
  replace_cell [get_cells $inst] $master
}
puts "finish: worst setup [lindex [worst_setup_path] 0] ps after $count Vt swaps"
file delete -force $build_dir/logs/finish_timing.odb

# The partitions' layouts for the GDS
set block_gds [lmap partition {dfd_slice dfd_selector} { string cat $repo_dir/build/$partition/6_final.gds }]
foreach file $block_gds {
  if {![file exists $file]} {
    error "no layout $file"
  }
}
