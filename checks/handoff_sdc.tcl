# Hand-off SDC of one mode and corner, read back in a session of its own on the hand-off netlist and SPEF: every
# port's setup and hold slack against its slack under the project's constraints (checks/LEVEL.MODE.CORNER.slack)

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $repo_dir/checks/port_slack.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
# Both sides time the same netlist and SPEF, so only the SDC's rounding (1 fs) should part them
set tolerance 1.0

suppress_msg 1212 1111
foreach file [concat [cell_libs $corner $place_vts] [memory_libs] $extra_libs($corner)] {
  read_liberty $file
}
read_verilog $handoff_dir/6_final.v
link_design $level
read_sdc $handoff_dir/$level.$mode.$corner.sdc
read_spef $handoff_dir/6_final.spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Every port against the reference
set expected [read_port_slacks $handoff_dir/checks/$level.$mode.$corner.slack]
set found [port_slacks]
set failures 0
set worst {setup {0.0 -} hold {0.0 -}}
dict for {name slacks} $expected {
  if {![dict exists $found $name]} {
    puts "$name: missing from the hand-off netlist"
    incr failures
    continue
  }
  foreach side {setup hold} slack $slacks hand_off [dict get $found $name] {
    set difference [slack_difference $slack $hand_off]
    if {$difference > [lindex [dict get $worst $side] 0]} {
      dict set worst $side [list $difference $name]
    }
    if {$difference > $tolerance} {
      puts [format "%-16s %-5s hand-off %10s  project %10s" $name $side $hand_off $slack]
      incr failures
    }
  }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts [format "handoff sdc %s %s %s: %d ports, worst difference setup %.3f ps (%s), hold %.3f ps (%s), %d over %.1f ps: %s" \
  $level $mode $corner [dict size $expected] {*}[dict get $worst setup] {*}[dict get $worst hold] $failures $tolerance $verdict]
exit [expr {$failures ? 1 : 0}]
