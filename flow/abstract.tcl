# Views of a placed partition for the top: LEF abstract and Liberty for one corner (CORNER = SS, FF or TT)

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

# One corner a session, because with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
read_views $corner
read_db $build_dir/4_place.odb
set_dont_use $dont_use_cells
set ::writing_views 1
read_constraints func
set_layers
estimate_parasitics -placement

set views_dir $build_dir/views
file mkdir $views_dir

proc mark_estimate {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

set note "Estimate from the placed database: ideal clock, placement parasitics"
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
mark_estimate $views_dir/${level}_$corner.lib "/* $note */"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  mark_estimate $views_dir/$level.lef "# $note"
}
