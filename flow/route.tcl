# Routing: global route with repair, antennas, detailed route

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_checkpoint 5_cts.odb {SS FF} func

# Global route
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_iterations 100 -congestion_report_file [report_file route.congestion.rpt] -verbose

# A level's hook may let legalisation move cells further (route_placement_args)
set route_placement_args {}
if {[file exists $flow_dir/$level/route.tcl]} {
  source $flow_dir/$level/route.tcl
}

# Repair on global-route parasitics
estimate_parasitics -global_routing
# A level's configuration may add margins to electrical repair (repair_design_args)
repair_design {*}[expr {[info exists repair_design_args] ? $repair_design_args : {}}]
global_route -start_incremental
detailed_placement {*}$route_placement_args
global_route -end_incremental -congestion_report_file [report_file route.congestion_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# A level may let hold buffers take more than the tool's own share of its instances (hold_buffer_percent)
if {[info exists hold_buffer_percent]} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
} else {
  repair_timing -hold -hold_margin $hold_margin
}
global_route -start_incremental
detailed_placement {*}$route_placement_args
global_route -end_incremental -congestion_report_file [report_file route.congestion_timing.rpt]

# Timing repair clones and resizes drivers and adds hold buffers without looking at slew, so electrical repair
# runs once more
estimate_parasitics -global_routing
repair_design {*}[expr {[info exists repair_design_args] ? $repair_design_args : {}}]
global_route -start_incremental
detailed_placement {*}$route_placement_args
global_route -end_incremental -congestion_report_file [report_file route.congestion_final.rpt]

estimate_parasitics -global_routing
report_stage global_route
report_checks -path_delay min -scenes ff -group_path_count 5 > [report_file global_route.hold_ff.rpt]

# Antennas, where the technology has rules
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# Detailed route
proc routing_violations {} {
  if {![file exists [report_file route.drc.rpt]]} {
    return 0
  }
  set file [open [report_file route.drc.rpt]]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

detailed_route -output_drc [report_file route.drc.rpt] -output_maze $build_dir/logs/route.maze.log \
  -drc_report_iter_step 5 -verbose 1

# A few violations left at the end of the router's passes are cleared by running it again on the routed
# database, which only reroutes around them
for {set pass 1} {$pass <= 2 && [routing_violations]} {incr pass} {
  puts "route: [routing_violations] violations left, detailed route again"
  detailed_route -output_drc [report_file route.drc.rpt] -drc_report_iter_step 5 -verbose 1
}

# The database is saved ahead of the checks, so that a failed route can be mended by a script; make reruns
# the stage until the checks pass
save_checkpoint 6_route.odb

# Checks that stop the flow
set problems {}
set violations [routing_violations]
if {$violations} {
  lappend problems "$violations routing violations, see [report_file route.drc.rpt]"
}
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
if {$antenna_rules && [check_antennas -report_file [report_file route.antenna.rpt]]} {
  lappend problems "antenna violations, see [report_file route.antenna.rpt]"
}
if {[llength $problems]} {
  error "routing checks failed:\n[join $problems \n]"
}
