# Top ECO: branch delays, then electrical and timing repair, on extracted parasitics

# Branch delays
# The clock tree stage balances the trunk's branches on placement estimates plus offsets from an earlier flat run,
# and on t16 the tile-bank field came out late. In flat timing of t17 (run k4) the field taps' registers clocked at
# 442 to 454 ps at SS and the partitions' registers at 420.6 ps on average. That cost the column reader's paths
# into the launch register 6 ps of setup (s11) and set the worst pair skews. So the field's taps, then the clock
# gates and the memories below them, are brought towards the partitions here, measured on the extracted
# parasitics after every edit. Delay buffers are swapped from RVT to SLVT of the same footprint, and an early clock
# gate gets a delay buffer more. Nothing is removed, because removing a buffer from a routed net stops the
# incremental global route (GRT-0703). The other taps came within 16 ps of the partitions and stay as they were.
# The launch register's branch is one of them, and moving it earlier would take back what the field gains on the
# column reader's paths.
# The partitions are seen here through their views, whose clock pin arrival plus clock tree path came out 19.1 ps
# later than their registers' mean in flat timing (439.7 ps on t16's extraction, 420.6 ps in k4 on t17, whose
# ECO left the tree as it was), so the target takes that off.
set view_excess 19.1e-12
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

# The mean arrival of some clock pins at SS, with the edits so far
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins { dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# RVT buffers to SLVT, one at a time and measured after each, while the pins clock after the target. A swap that
# leaves them further from the target than before is undone, because a swap's gain came out between 8 and 17 ps.
proc swap_to_target {label pins buffers} {
  set start [mean_arrival $pins]
  set mean $start
  set count 0
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    if {$mean <= $::target || ![string match *_R $master]} break
    replace_cell [get_cells [$inst getName]] [regsub {_R$} $master _SL]
    set after [mean_arrival $pins]
    if {abs($after - $::target) > abs($mean - $::target)} {
      replace_cell [get_cells [$inst getName]] $master
      sta::worst_slack_cmd max
      break
    }
    set mean $after
    incr count
  }
  puts [format "eco: %s, %d pins from %.1f to %.1f ps against %.1f ps, %d of %d buffers to SLVT" $label [llength $pins] \
    [expr {$start * 1e12}] [expr {$mean * 1e12}] [expr {$::target * 1e12}] $count [llength $buffers]]
  return $count
}

# The delay buffers in front of a clock gate, nearest first
proc gate_delays {gate} {
  set found {}
  set driver [driver_of [[$gate findITerm CLK] getNet]]
  while {$driver ne "" && [string match clkbuf_delay_gates* [$driver getName]]} {
    lappend found $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $found
}

# The clock gate between a register and its tap, or nothing
proc clock_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match clkbuf_trunk_* [$driver getName]]} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Taps first, then the clock gates and the memories below them
set field_pins [dict create]
set gate_pins [dict create]
dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
  set tap [clock_tap $pin]
  if {$tap eq "" || ![regexp {^(clone_\d+_)?clkbuf_trunk_tap_field_} [$tap getName]]} continue
  dict lappend field_pins $tap $pin
  set gate [clock_gate $pin]
  if {$gate ne ""} {
    dict lappend gate_pins $gate $pin
  }
}
set swapped 0
dict for {tap pins} $field_pins {
  incr swapped [swap_to_target "tap [$tap getName]" $pins [tap_delays $tap]]
}
if {!$swapped} {
  error "eco: no field tap was later than the partitions"
}
dict for {gate pins} $gate_pins {
  set delays [gate_delays $gate]
  if {[llength $delays]} {
    swap_to_target "gate [$gate getName]" $pins $delays
  }
}

# A clock gate whose registers clock earlier than the target by more than half a delay buffer (23 ps) gets one more
# in front of it, beside the gate. In t18 the configuration shadows' gate clocked 17 ps early (k5) and set the
# worst setup and hold pair skews, against the launch register and the west station.
set delay_buffer 23e-12
set units [$block getDbUnitsPerMicron]
dict for {gate pins} $gate_pins {
  set mean [mean_arrival $pins]
  if {$::target - $mean <= $delay_buffer / 2} continue
  lassign [$gate getLocation] x y
  set name [string map {. _ / _ \\ "" [ _ ] _} [$gate getName]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins -of_objects [get_cells [$gate getName]] \
    -filter "lib_pin_name == CLK"] -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name clkbuf_delay_eco_$name -net_name clknet_delay_eco_$name
  puts [format "eco: gate %s, %d pins from %.1f to %.1f ps against %.1f ps, a delay buffer added" [$gate getName] \
    [llength $pins] [expr {$mean * 1e12}] [expr {[mean_arrival $pins] * 1e12}] [expr {$::target * 1e12}]]
}

# Each memory has a clock buffer of its own beside its leaf, and the long wire from it put the memories 6 to 33 ps
# after the partitions in t18 (k5), which set the worst hold pair skew
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"] {
  set buffer [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$buffer eq "" || ![string match clkbuf_memory_* [$buffer getName]]} {
    error "eco: [sta::get_full_name $pin] has no clock buffer of its own"
  }
  swap_to_target "memory [$buffer getName]" [list $pin] [list $buffer]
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
