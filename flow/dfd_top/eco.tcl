# Top ECO: branch delays, then electrical and timing repair, on extracted parasitics

# Branch delays
# The clock tree stage balances the trunk's branches on placement estimates plus offsets from an earlier flat run,
# and on t16 the tile-bank field came out late. In flat timing of t17 (run k4) the field taps' registers clocked at
# 442 to 454 ps at SS and the partitions' registers at 420.6 ps on average. That cost the column reader's paths
# into the launch register 6 ps of setup (s11) and set the worst pair skews, from the reset synchronizer to the
# depth output and between the banks. Each field tap therefore gets the RVT delay buffers in front of it swapped
# for SLVT ones of the same footprint, nearest first, one for every 8.85 ps that it is later than the partitions
# (the gain of one swap on the extracted t16, 88.5 ps for ten). The cells and wires stay where they are, because
# removing a buffer from a routed net stops the incremental global route (GRT-0703).
# The other taps came within 16 ps of the partitions and stay as they were. The launch register's branch is one of
# them, and moving it earlier would take back what the field gains on the column reader's paths.
# The partitions are seen here through their views, whose clock pin arrival plus clock tree path came out 19.1 ps
# later than their registers' mean in flat timing (439.7 ps on t16's extraction, 420.6 ps in k4 on t17, whose
# ECO left the tree as it was), so the target takes that off.
set view_excess 19.1e-12
set swap_gain 8.85e-12
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name =~ dfd_s*"] \
  -filter "lib_pin_name == core_clk"]
if {[llength $partition_pins] != 5} {
  error "eco: expected the clock pins of four slices and a selector, found [llength $partition_pins]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The trunk tap above a register's clock pin, or nothing for a register on the trunk itself
proc clock_tap {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match clkbuf_trunk_* [$driver getName]]
        && ![regexp {^(clone_\d+_)?clkbuf_trunk_tap_} [$driver getName]]} {
      return ""
    }
    if {[regexp {^(clone_\d+_)?clkbuf_trunk_tap_} [$driver getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  error "eco: [sta::get_full_name $pin] is more than 100 cells below the trunk"
}

# The delay buffers in front of a tap, nearest first
proc tap_delays {tap} {
  set found {}
  set driver [driver_of [[$tap findITerm A] getNet]]
  while {$driver ne "" && [string match clkbuf_delay_branch_* [$driver getName]]} {
    lappend found $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $found
}

# A partition's registers clock at its pin plus its view's clock tree path
proc view_latency {master} {
  set path [lsearch -inline -glob $::extra_libs(SS) */${master}_SS.lib]
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latency]} {
    error "eco: no max_clock_tree_path in $path"
  }
  return [expr {$latency * 1e-12}]
}

# The measure sets the clocks propagated, so it comes first
set tap_arrivals [dict create]
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  set tap [clock_tap $pin]
  if {$tap ne ""} {
    dict lappend tap_arrivals $tap [dict get $corners ss]
  }
}
set partition_arrivals [lmap pin $partition_pins {
  set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss]
  expr {$pin_arrival + [view_latency [get_property [$pin instance] ref_name]]}
}]
set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / 5.0 - $view_excess}]

set swapped 0
dict for {tap times} $tap_arrivals {
  if {![regexp {^(clone_\d+_)?clkbuf_trunk_tap_field_} [$tap getName]]} continue
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set delays [tap_delays $tap]
  set count [expr {min([llength $delays], max(0, int(($mean - $target) / $swap_gain + 0.5)))}]
  puts [format "eco: %s, %d registers at %.1f ps against the partitions' %.1f ps, %d of %d delay buffers to SLVT" \
    [$tap getName] [llength $times] [expr {$mean * 1e12}] [expr {$target * 1e12}] $count [llength $delays]]
  foreach inst [lrange $delays 0 [expr {$count - 1}]] {
    replace_cell [get_cells [$inst getName]] BUFx4f_ASAP7_75t_SL
    incr swapped
  }
}
if {!$swapped} {
  error "eco: no field tap was later than the partitions"
}

# Timing repair in the route stage cloned and unbuffered parts of the scan-enable tree to the depth output's
# registers in the east channel, and no electrical repair followed it (run t16: 86 pins over the kit's 320 ps
# limit, worst 497 ps at SE pins of u_depth_output). The limit is set on the design, so that it holds at the
# partitions' pins as well.
# The ECO holds scan_en at 0, so that its nets carry no transition and electrical repair passes them by (a first
# try of this stage repaired 6 nets and left every SE pin as it was). The hold is lifted for that repair alone.
set_max_transition 320 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# The column reader's paths into the launch register (t16: -8.97 ps at launch_low[50])
repair_timing -setup -repair_tns 100

# Hold at both corners, with scan_en free as in the route stage, so that the scan paths that shift mode times are
# repaired too. The field's earlier clock above takes up to 35 ps off the hold of paths from its registers into
# the rest of the top, and s11 had only 6.7 ps of shift hold at FF between the banks.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 6 -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

report_check_types -max_slew -max_capacitance -violators > [report_file eco.electrical.rpt]
