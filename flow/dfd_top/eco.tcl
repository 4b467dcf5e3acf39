# Top ECO: branch delays, then electrical and timing repair, on extracted parasitics

# Branch delays
# The clock tree and route stages balance the trunk's branches on estimated parasitics, which put single branches
# up to 50 ps off their extracted arrival (t16 against its extraction). Here every tap, then every clock gate below
# it, is brought to the partitions' mean on the extracted parasitics, measured after every edit. Late branches
# get RVT delay buffers swapped to SLVT of the same footprint, and early ones delay buffers more. Nothing is
# removed, because removing a buffer from a routed net stops the incremental global route (GRT-0703). The
# memories stay ahead of their registers, where the clock tree stage put them.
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

proc is_tap {inst} {
  regexp {^(clone_\d+_)?clkbuf_trunk_tap_} [$inst getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# The first cell above a register's clock pin that passes the test, or nothing once the walk reaches the trunk
proc clock_ancestor {pin test} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$test $driver]} {
      return $driver
    }
    if {[string match clkbuf_trunk_* [$driver getName]]} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  error "eco: [sta::get_full_name $pin] is more than 100 cells below the trunk"
}

# The delay buffers in front of a cell's clock input, nearest first
proc delays_before {inst input pattern} {
  set found {}
  set driver [driver_of [[$inst findITerm $input] getNet]]
  while {$driver ne "" && [string match $pattern [$driver getName]]} {
    lappend found $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $found
}

# The mean arrival of some clock pins at SS, with the edits so far
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins { dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The partitions' registers clock at their pin plus the mean latency that their views give
# The measure sets the clocks propagated, so it comes first
set register_arrivals [lindex [::clock_arrival::measure core_clk] 1]
set partition_arrivals [lmap pin $partition_pins {
  set pin_arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss]
  expr {$pin_arrival + [view_clock_latency [get_property [$pin instance] ref_name] SS]}
}]
set target [expr {[tcl::mathop::+ {*}$partition_arrivals] / [llength $partition_arrivals]}]
puts [format "eco: partitions' registers at %.1f ps" [expr {$target * 1e12}]]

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
}

# Delay buffers beside a cell whose registers clock earlier than the target by more than half a buffer (23 ps).
# In t18 a clock gate 17 ps early set the worst setup and hold pair skews (k5).
set delay_buffer 23e-12
set units [$block getDbUnitsPerMicron]
proc delay_early {inst input pins {target ""}} {
  if {$target eq ""} {
    set target $::target
  }
  set start [mean_arrival $pins]
  set mean $start
  lassign [$inst getLocation] x y
  set name [string map {. _ / _ \\ "" [ _ ] _} [$inst getName]]
  for {set count 0} {$count < 4 && $target - $mean > $::delay_buffer / 2} {incr count} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins -of_objects [get_cells [$inst getName]] \
      -filter "lib_pin_name == $input"] -location [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]] \
      -buffer_name clkbuf_delay_eco_${count}_$name -net_name clknet_delay_eco_${count}_$name
    set mean [mean_arrival $pins]
  }
  if {$count} {
    puts [format "eco: %s, %d pins from %.1f to %.1f ps against %.1f ps, %d delay buffers added" [$inst getName] \
      [llength $pins] [expr {$start * 1e12}] [expr {$mean * 1e12}] [expr {$target * 1e12}] $count]
  }
}

# Taps first, then the clock gates below them
set tap_pins [dict create]
set gate_pins [dict create]
dict for {pin corners} $register_arrivals {
  set tap [clock_ancestor $pin is_tap]
  if {$tap eq ""} continue
  dict lappend tap_pins $tap $pin
  set gate [clock_ancestor $pin is_gate]
  if {$gate ne ""} {
    dict lappend gate_pins $gate $pin
  }
}
dict for {tap pins} $tap_pins {
  swap_to_target "tap [$tap getName]" $pins [delays_before $tap A clkbuf_delay_branch_*]
  delay_early $tap A $pins
}
dict for {gate pins} $gate_pins {
  swap_to_target "gate [$gate getName]" $pins [delays_before $gate CLK clkbuf_delay_gates*]
  delay_early $gate CLK $pins
}

# Memories
# On their taps the memories clocked 60 ps before the registers on average and up to 85 ps (t20), which took the
# flat clock spread to 116.5 ps and the worst register-to-memory pair skews to 148.2 and -139.7 ps (k7). Each
# memory is brought to 30 ps before the partitions' registers by delay buffers in front of its own clock buffer.
# That still clocks it ahead of the registers that write it, and hold repair below pads the rest.
set memory_lead 30e-12
set sized [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"] {
  set buffer [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$buffer eq "" || ![string match clkbuf_memory_* [$buffer getName]]} {
    error "eco: [sta::get_full_name $pin] has no clock buffer of its own"
  }
  delay_early $buffer A [list $pin] [expr {$target - $memory_lead}]
}

# Clock leaves
# One leaf of bank 8's window gate reached 67 ps of slope at its registers at SS, where every other register pin
# stays under 40 ps, and 61.7 ps at TT against the 60 ps that sign-off allows (s18). A leaf buffer whose
# registers see more than 50 ps at SS is sized up.
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 50} continue
  set buffer [driver_of [[sta::sta_to_db_pin $pin] getNet]]
  if {$buffer eq "" || [dict exists $sized [$buffer getName]]} continue
  set master [[$buffer getMaster] getName]
  if {![regexp {^BUFx(12|12f)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
  replace_cell [get_cells [$buffer getName]] BUFx16f_ASAP7_75t_$vt
  dict set sized [$buffer getName] 1
  puts [format "eco: clock leaf %s from %s to BUFx16f_ASAP7_75t_%s, %.1f ps at %s" [$buffer getName] $master $vt \
    [get_property $pin slew_max] [get_full_name $pin]]
}

# Electrical repair, on the kit's limits and the partitions' pin limits from their views
# The ECO holds scan_en at 0, so that its nets carry no transition and electrical repair passes them by (a first
# try of this stage repaired 6 nets and left every SE pin as it was). The hold is lifted for that repair alone.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

# No buffer is removed, for the reason above: the first setup repair on placement estimates of the edited nets
# removed one and stopped at GRT-0703 (t22). The 10 ps margin covers the detailed route that follows, which
# took setup from +6.7 to +4.8 ps in t21; without it the repair stopped at +0.1 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal

# Hold at both corners, with scan_en free as in the route stage, so that the scan paths that shift mode times are
# repaired too
unset_case_analysis [get_ports scan_en]
# The margin is 10 ps, because 6 left five tile-input paths 1.1 ps short at FF after the detailed route (s18)
repair_timing -hold -hold_margin 10 -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

report_check_types -max_slew -max_capacitance -violators > [report_file eco.electrical.rpt]
