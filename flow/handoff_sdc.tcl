# Hand-off SDC of a level for one mode and corner (MODE = func or shift, CORNER = SS, FF or TT), with every port
# budget counted from plain clock edges, and the ports' slack under the project's own constraints for the check

source [file join [file dirname [file normalize [info script]]] common.tcl]
set_thread_count $threads

set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/checks

# Read as sign-off reads it: one corner a session, parasitics before and after the SDC, clocks propagated, and
# neither flow_scan_free nor writing_views, so that scan_en is held and the inputs have their driving cells
read_views $corner
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/$level.$mode.sdc
read_spef $build_dir/6_final.spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port slack under the project's constraints
source $repo_dir/checks/port_slack.tcl
write_port_slacks $handoff_dir/checks/$level.$mode.$corner.slack "$level $mode $corner with constraints/$level.$mode.sdc"

# Budgets with a reference pin
# OpenSTA counts a -max delay from the late clock arrival at the reference pin and a -min delay from the early
# one. An input delay is written out as the budget plus that arrival at this corner, and an output delay as the
# budget less it, because it is taken from the capture edge. A delay set for both sides becomes one line each.
set raw $handoff_dir/checks/$level.$mode.$corner.raw.sdc
write_sdc -no_timestamp -digits 3 $raw
set file [open $raw]
set lines [split [string trim [read $file]] \n]
close $file

set references {}
set text {}
foreach line $lines {
  if {![regexp {^(set_(?:in|out)put_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\S.*)$} \
      $line -> command delay options reference ports]} {
    lappend text $line
    continue
  }
  if {[string match "*-clock_fall*" $options]} {
    error "handoff: $line counts from a falling edge, which this script does not resolve"
  }
  set sides [regexp -all -inline -- {-(?:max|min)} $options]
  if {![llength $sides]} {
    set sides {-max -min}
    if {![string match "*-add_delay*" $options]} {
      append options " -add_delay"
    }
  }
  foreach side $sides {
    set arrival [get_property [get_pins $reference] arrival_[string range $side 1 end]_rise]
    dict set references $reference $side [format %.3f $arrival]
    set plain [regsub -- {-(max|min) } "$options " ""]
    set shift [expr {$command eq "set_input_delay" ? $arrival : -$arrival}]
    lappend text "$command [format %.3f [expr {$delay + $shift}]] [string trim $plain] $side $ports"
  }
}

set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]
set file [open $handoff_dir/$level.$mode.$corner.sdc w]
puts $file "# $level $mode_name at $corner, for timing the block alone on its netlist and SPEF (ps, fF)"
puts $file "# Port budgets count from the clock arrival at these register pins, added to the input delays and"
puts $file "# taken from the output delays"
dict for {reference sides} $references {
  puts $file "#   $reference, [join [lmap {side arrival} $sides { string cat [dict get {-max late -min early} $side] " $arrival ps" }] {, }]"
}
puts $file "set_units -time ps -capacitance fF"
puts $file [join [lsearch -all -inline -not -regexp $text {^#|^current_design}] \n]
close $file
