# ECO: the level's edits on the routed database, chosen on extracted parasitics, then the detailed route again

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

set ::clock_tree_built 1
open_checkpoint 6_route.odb {SS FF} func

# The edits are chosen under sign-off's reading of the constraints, with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]

# Extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef

# Placement estimates first, so that every net that an edit changes is estimated again, while the others keep
# their extraction. Without them an edited net loses its wire: a delay buffer put in front of bank 2's memory
# clock buffer read +0.2 ps instead of +33.6 ps (t21's route database), and t21's memories came out up to 27 ps
# later than the ECO had measured, which left hold at their inputs 6.7 ps short at FF.
estimate_parasitics -placement
read_spef -corner ss $build_dir/6_route.spef
read_spef -corner ff $build_dir/6_route.spef

# The timer keeps what it read, while the database drops the extraction, so that the saved database
# carries no parasitics of wires that are about to change
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net destroyParasitics
}
$block setCornerCount 0

# Cells, places and net pins before the edits
proc cell_place {inst} {
  set box [$inst getBBox]
  list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { $iterm getName }]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [cell_place $inst]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Edits
# The global router follows the database from here on, so that it reroutes the nets that the edits touch
global_route -start_incremental
source $flow_dir/$level/eco.tcl

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
if {![llength $changed]} {
  error "the level's ECO hook added or resized no cell"
}

# Legalise the new and resized cells only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file [report_file eco.congestion.rpt]

# Cells and nets that the edits touched
set units [$block getDbUnitsPerMicron]
set file [open [report_file eco.changes.rpt] w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [cell_place $inst]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq $place} continue
  lassign $place master x y orient
  set before [expr {[dict exists $places_before $name] ? "was [dict get $places_before $name]" : "new"}]
  puts $file [format "cell %s %s at (%.3f, %.3f) um %s, %s" $name $master [expr {double($x) / $units}] \
    [expr {double($y) / $units}] $orient $before]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    puts $file "net $name new, [llength [$net getITerms]] pins"
  } elseif {[dict get $pins_before $name] ne [net_pins $net]} {
    puts $file "net $name [llength [dict get $pins_before $name]] pins, now [llength [$net getITerms]]"
  }
}
close $file

# The detailed router's first pass rips up and reroutes every net that it finds in a window, and old wires
# left in place stand in the way of the new ones (the ECO tried after run s4 kept them, drew 523,652
# violations and crashed), so every signal wire goes. The global route's guides, unchanged but for the nets that the
# edits touched, lead the router back along the paths that it took before.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Detailed route, as in the route stage
proc routing_violations {} {
  if {![file exists [report_file eco.drc.rpt]]} {
    return 0
  }
  set file [open [report_file eco.drc.rpt]]
  set count [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $count
}

detailed_route -output_drc [report_file eco.drc.rpt] -output_maze $build_dir/logs/eco.maze.log \
  -drc_report_iter_step 5 -verbose 1

for {set pass 1} {$pass <= 2 && [routing_violations]} {incr pass} {
  puts "eco: [routing_violations] violations left, detailed route again"
  detailed_route -output_drc [report_file eco.drc.rpt] -drc_report_iter_step 5 -verbose 1
}

save_checkpoint 6_eco.odb

# Checks that stop the flow
set problems {}
set violations [routing_violations]
if {$violations} {
  lappend problems "$violations routing violations, see [report_file eco.drc.rpt]"
}
if {![design_is_routed]} {
  lappend problems "some nets are not routed"
}
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules && [check_antennas -report_file [report_file eco.antenna.rpt]]} {
  lappend problems "antenna violations, see [report_file eco.antenna.rpt]"
}
if {[llength $problems]} {
  error "ECO routing checks failed:\n[join $problems \n]"
}
