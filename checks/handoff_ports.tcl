# Port slack of a level's hand-off netlist as its Liberty views see it, for checks/handoff_views.tcl: the hand-off
# SDC of functional mode at one corner without driving cells, because abstract.tcl writes the views without them,
# with the views' slope on core_clk in their place, and without derates, because write_timing_model leaves them
# out of the views' arcs

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $repo_dir/checks/port_slack.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)

# The views' clock arcs are scalars that hold the slope on core_clk that abstract.tcl wrote them with, as the
# view's first line gives it
set file [open $handoff_dir/${level}_$corner.lib]
set head [gets $file]
close $file
if {![regexp {core_clk slope ([0-9.]+) ps rising and ([0-9.]+) ps falling} $head -> rise fall]} {
  error "handoff_ports: ${level}_$corner.lib gives no slope on core_clk in its first line"
}

set file [open $handoff_dir/$level.func.$corner.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^set_(driving_cell|timing_derate) }]
close $file
set sdc $handoff_dir/checks/$level.views.$corner.sdc
set file [open $sdc w]
puts $file "# $level.func.$corner.sdc as the views are written: no driving cells or derates, the views' slope on core_clk"
puts -nonewline $file [join $lines \n]
puts $file "\nset_input_transition -rise $rise \[get_ports core_clk\]"
puts $file "set_input_transition -fall $fall \[get_ports core_clk\]"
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
