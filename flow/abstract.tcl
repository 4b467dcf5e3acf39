# Views of a level for the level above and for hand-off: LEF abstract and Liberty for one corner (CORNER = SS, FF
# or TT), from the placed database (VIEW_STAGE = place), the clock tree's (cts, so that the top can start
# before a partition is routed) or the finished one (final)

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

# One corner a session, because with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
read_views $corner
set ::writing_views 1
if {$stage eq "final"} {
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints func
  read_spef $build_dir/6_final.spef
  set note "From the finished database: propagated clock, extracted parasitics"
} elseif {$stage eq "cts"} {
  read_db $build_dir/5_cts.odb
  set_dont_use $dont_use_cells
  set ::clock_tree_built 1
  read_constraints func
  set_layers
  estimate_parasitics -placement
  set note "Estimate from the clock tree database: propagated clock, placement parasitics"
} else {
  read_db $build_dir/4_place.odb
  set_dont_use $dont_use_cells
  read_constraints func
  set_layers
  estimate_parasitics -placement
  set note "Estimate from the placed database: ideal clock, placement parasitics"
}

set views_dir $build_dir/views
file mkdir $views_dir

proc mark_source {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
mark_source $views_dir/${level}_$corner.lib "/* $note */"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  mark_source $views_dir/$level.lef "# $note"
}
