# Port slack of a level's hand-off netlist as its Liberty views see it, for checks/handoff_views.tcl: the hand-off
# SDC of functional mode at one corner without driving cells, because abstract.tcl writes the views without them,
# and without derates, because write_timing_model leaves them out of the views' arcs

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $repo_dir/checks/port_slack.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

set file [open $handoff_dir/$level.func.$corner.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^set_(driving_cell|timing_derate) }]
close $file
set sdc $handoff_dir/checks/$level.views.$corner.sdc
set file [open $sdc w]
puts $file "# $level.func.$corner.sdc without driving cells and derates, as the views are written"
puts -nonewline $file [join $lines \n]
close $file

suppress_msg 1212 1111
foreach file [concat [cell_libs $corner $place_vts] [memory_libs] $extra_libs($corner)] {
  read_liberty $file
}
read_verilog $handoff_dir/6_final.v
link_design $level
read_sdc $sdc
read_spef $handoff_dir/6_final.spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

write_port_slacks $handoff_dir/checks/$level.views.$corner.netlist.slack "$level netlist at $corner with $sdc"
