# Top ECO: branch delays, then electrical and timing repair, on extracted parasitics

# Branch delays
# The clock tree and route stages balance the trunk's branches on estimated parasitics, which put single branches
# up to 50 ps off their extracted arrival (t16 against its extraction). Here every tap, then every clock gate below
# it, is brought to the partitions' mean on the extracted parasitics, measured after every edit. Late branches
# get RVT delay buffers swapped to SLVT of the same footprint, and early ones delay buffers more. Nothing is
# removed, because removing a buffer from a routed net stops the incremental global route (GRT-0703). The
# field's root goes first, so that the field's delay stays in front of it and shared, and each memory is then
# brought back to its designed lead.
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

# RVT buffers to SLVT, one at a time and measured after each, while the pins clock more than the tolerance below
# after the target. A swap that leaves them further from the target than before is undone, because a swap's gain
# came out between 8 and 17 ps.
# A cell swapped before the session's first inserted buffer leaves OpenROAD's parasitics in a state in which every
# later insert_buffer stops with EST-0104 (t37's first ECO, whose field root was swapped first), so a swap needs
# an insertion ahead of it.
set buffers_inserted 0
proc swap_to_target {label pins buffers} {
  set start [mean_arrival $pins]
  set mean $start
  set count 0
  foreach inst $buffers {
    set master [[$inst getMaster] getName]
    if {$mean - $::target <= $::delay_tolerance || ![string match *_R $master]} break
    if {!$::buffers_inserted} {
      error "eco: $label clocks [format %.1f [expr {($mean - $::target) * 1e12}]] ps late before any buffer was inserted"
    }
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

# SLVT delay buffers beside a cell whose registers clock more than 7 ps earlier than the target, about half of
# what one adds (12.5 to 13 ps on t22's route database). In t22 one RVT buffer (23 ps) took the tile input's gate
# from 12 ps early to 13 ps late, and its write registers then set the worst flat pair skew against the memories
# (k8). A new buffer is never resized here: replace_cell leaves the nets at its pins without their wire, and after
# one swap in front of the east I/O channel's tap the channel's registers read 40 to 50 ps early.
# The buffers go on the cell's short side. A net that a buffer splits loses its extraction and is estimated
# again, and on a long or wide net the estimate is far off: the trunk's net to the east I/O channel read 25.0 fF
# of wire for 12.2 extracted, so the ECO put that channel's gates 18 ps later than the route after it did, and
# the window gates of banks 6 and 7, on leaf nets of the field, came out 19 to 29 ps later than measured (t36).
# A cell whose output drives one load close by (a tap, a clock gate, a memory's buffer) takes its delay there;
# a cell with a delay buffer in front of it takes its delay between the two.
set delay_tolerance 7e-12
set units [$block getDbUnitsPerMicron]
proc delay_early {inst loads pins {target ""}} {
  if {$target eq ""} {
    set target $::target
  }
  set start [mean_arrival $pins]
  set mean $start
  lassign [[[sta::sta_to_db_pin [lindex $loads 0]] getInst] getLocation] x y
  set name [string map {. _ / _ \\ "" [ _ ] _} [$inst getName]]
  for {set count 0} {$count < 8 && $target - $mean > $::delay_tolerance} {incr count} {
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $loads \
      -location [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]] \
      -buffer_name clkbuf_delay_eco_${count}_$name -net_name clknet_delay_eco_${count}_$name
    set ::buffers_inserted 1
    set mean [mean_arrival $pins]
  }
  if {$count} {
    puts [format "eco: %s, %d pins from %.1f to %.1f ps against %.1f ps, %d delay buffers added" [$inst getName] \
      [llength $pins] [expr {$start * 1e12}] [expr {$mean * 1e12}] [expr {$target * 1e12}] $count]
  }
}

# The pin in front of which a cell's delay goes: the load of the cell's output net if that is its only load,
# and otherwise the cell's own input
proc short_side {inst input} {
  set output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "GCLK"}]
  set loads {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    return [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  get_pins [$inst getName]/$input
}

# The field's root first, then the taps, then the clock gates below them
proc below_field_root {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[$driver getName] eq "clkbuf_trunk_field"} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  return 0
}
set field_root [$block findInst clkbuf_trunk_field]
if {$field_root eq "NULL"} {
  error "eco: the field has no root clkbuf_trunk_field"
}
set field_pins {}
set tap_pins [dict create]
set gate_pins [dict create]
dict for {pin corners} $register_arrivals {
  if {[below_field_root $pin]} {
    lappend field_pins $pin
  }
  set tap [clock_ancestor $pin is_tap]
  if {$tap eq ""} continue
  dict lappend tap_pins $tap $pin
  set gate [clock_ancestor $pin is_gate]
  if {$gate ne ""} {
    dict lappend gate_pins $gate $pin
  }
}
swap_to_target "field root" $field_pins [delays_before $field_root A clkbuf_delay_branch_*]
delay_early $field_root [get_pins clkbuf_trunk_field/A] $field_pins
dict for {tap pins} $tap_pins {
  swap_to_target "tap [$tap getName]" $pins [delays_before $tap A clkbuf_delay_*]
  delay_early $tap [short_side $tap A] $pins
}
dict for {gate pins} $gate_pins {
  swap_to_target "gate [$gate getName]" $pins [delays_before $gate CLK clkbuf_delay_gates*]
  delay_early $gate [short_side $gate CLK] $pins
}

# Slice outputs' registers outside the centre's branch
# The slices' clock passes the trunk's centre buffer. A register that takes data from a slice's output pin but hangs
# on a tap elsewhere (cost station bits in the east channel, on the east tap) parts from the slices' clock at the
# root, and so gets back less of the derate than the rest of its station: 4.3 against 21.5 ps in k8, where such a
# pair's skew came out at 105.7 ps. These registers are delayed, per leaf, until they clock later than their
# station's registers below the centre by that difference, measured here at SS.
proc clock_path {pin} {
  set path {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $path
    }
    lappend path $driver
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
  error "eco: [sta::get_full_name $pin] is more than 100 cells below the clock port"
}

proc pessimism {inst} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0]
  set late [dict get [::clock_arrival::edges $vertex rise max] [list core_clk ss rise]]
  set early [dict get [::clock_arrival::edges $vertex rise min] [list core_clk ss rise]]
  expr {$late - $early}
}

set centre [$block findInst clkbuf_trunk_centre]
set slices [get_cells -filter "ref_name == dfd_slice"]
set slice_clock [clock_path [lindex [get_pins -of_objects $slices -filter "lib_pin_name == core_clk"] 0]]
set below {}
set apart [dict create]
set commons [dict create]
foreach cell [sta::find_fanout_insts [get_pins -of_objects $slices -filter "direction == output"] 1 1 0 0 0 0] {
  if {[get_full_name $cell] eq ""} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"] {
    set path [clock_path $pin]
    if {$centre in $path} {
      lappend below $pin
      continue
    }
    dict lappend apart [lindex $path 0] $pin
    dict set commons [lindex $path 0] ""
    foreach inst $path {
      if {$inst in $slice_clock} {
        dict set commons [lindex $path 0] $inst
        break
      }
    }
  }
}
if {![llength $below]} {
  error "eco: no register that takes data from a slice hangs below [$centre getName]"
}
dict for {leaf pins} $apart {
  set common [dict get $commons $leaf]
  set lost [expr {[pessimism $centre] - ($common eq "" ? 0.0 : [pessimism $common])}]
  set reference [mean_arrival $below]
  puts [format "eco: %d registers on %s part from the slices' clock at %s, %.1f ps less pessimism removed" \
    [llength $pins] [$leaf getName] [expr {$common eq "" ? "the port" : [$common getName]}] [expr {$lost * 1e12}]]
  delay_early $leaf $pins $pins [expr {$reference + $lost}]
}

# Memories
# Each memory is brought back to its designed lead before the mean of the registers on its inputs and outputs, or
# further where its pair skew or the spread needs it (flow/dfd_top/memory_clock.tcl), measured here on the
# extracted parasitics, since the edits above move those registers. A memory is only ever delayed, because one
# that clocks early has no buffer to take away. The SLVT buffers step about 12.5 ps, so a lead within 7 ps of the
# design stands.
source $flow_dir/dfd_top/memory_clock.tcl
set ::memory_room 5e-12
set latest [latest_register]
set sized [dict create]
foreach memory [get_cells -filter "ref_name =~ fakeram*"] {
  set clock_pin [get_pins -of_objects $memory -filter "lib_pin_name == clk"]
  set buffer [driver_of [[sta::sta_to_db_pin $clock_pin] getNet]]
  if {$buffer eq "" || ![string match clkbuf_memory_* [$buffer getName]]} {
    error "eco: [get_full_name $clock_pin] has no clock buffer of its own"
  }
  set partners [memory_partner_clocks $memory]
  set timing [memory_timing $clock_pin $partners $latest]
  memory_report "eco: before delay" [get_full_name $memory] $timing
  lassign [$buffer getLocation] x y
  set name [string map {. _ / _ \\ "" [ _ ] _} [$buffer getName]]
  for {set count 0} {$count < 8} {incr count} {
    lassign $timing lead skew worst spread
    if {$lead - $memory_lead <= $delay_tolerance && [memory_short [list 0.0 $skew $worst $spread]] <= 0} break
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $clock_pin \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name clkbuf_delay_eco_${count}_$name -net_name clknet_delay_eco_${count}_$name
    set buffers_inserted 1
    set timing [memory_timing $clock_pin $partners $latest]
  }
  memory_report "eco: $count delay buffers" [get_full_name $memory] $timing
}

# Clock leaves
# One leaf of bank 8's window gate reached 67 ps of slope at its registers at SS, where every other register pin
# stays under 40 ps, and 61.7 ps at TT against the 60 ps that sign-off allows (s18). A leaf buffer whose
# registers see more than 50 ps at SS is sized up.

# A leaf that is a BUFx16f already and still gives registers more than 55 ps at SS stands far from them. In t39
# four leaves of the request synchronizer's shadow registers stood 60 to 76 um west of their registers, with 15
# to 23 fF of wire, and those registers saw 66 to 82 ps at SS and up to 78 ps at TT (s57). A BUFx4f beside the
# registers (t40) clocked them about 55 ps later than the rest of their gate, and the flat register-pair skew
# into the selector's configuration registers rose to 126.1 ps (k20). The leaf is moved to the centre of the
# registers within 20 um of the worst one instead, so that the long wire is on its input, and swapped to SLVT
# so that it is legalised with the cells that the ECO adds. A register of that leaf further away moves first to
# the nearest other leaf of the same clock gate within 25 um.
set leaf_registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict lappend leaf_registers [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
proc pin_location {pin} {
  [[sta::sta_to_db_pin $pin] getInst] getLocation
}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 55} continue
  if {![string match *DF* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [driver_of $net]
  if {$leaf eq "" || [dict exists $sized [$leaf getName]]} continue
  set master [[$leaf getMaster] getName]
  if {![regexp {^BUFx16f_ASAP7_75t_(R|L)$} $master]} continue
  if {!$buffers_inserted} {
    error "eco: clock leaf [$leaf getName] would be swapped before any buffer was inserted"
  }
  set worst [get_property $pin slew_max]
  lassign [pin_location $pin] worst_x worst_y
  set gate [clock_ancestor $pin is_gate]
  set cluster {}
  foreach load [dict get $leaf_registers [$net getName]] {
    lassign [pin_location $load] x y
    if {abs($x - $worst_x) + abs($y - $worst_y) <= 20 * $units} {
      lappend cluster $load
      continue
    }
    set nearest ""
    set nearest_distance [expr {25 * $units}]
    dict for {other_name other_pins} $leaf_registers {
      if {$other_name eq [$net getName]} continue
      set other_leaf [driver_of [$block findNet $other_name]]
      if {$other_leaf eq "" || ![string match BUFx* [[$other_leaf getMaster] getName]]} continue
      lassign [$other_leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance > $nearest_distance} continue
      if {[clock_ancestor [lindex $other_pins 0] is_gate] ne $gate} continue
      set nearest $other_name
      set nearest_distance $distance
    }
    if {$nearest eq ""} {
      error "eco: [get_full_name $load] on clock leaf [$leaf getName] has no other leaf of its gate within 25 um"
    }
    set iterm [sta::sta_to_db_pin $load]
    $iterm disconnect
    $iterm connect [$block findNet $nearest]
    puts "eco: [get_full_name $load] from clock leaf [$leaf getName] to [[driver_of [$block findNet $nearest]] getName]"
  }
  set sum_x 0
  set sum_y 0
  foreach load $cluster {
    lassign [pin_location $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  $leaf setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
  replace_cell [get_cells [$leaf getName]] [regsub {_(R|L)$} $master _SL]
  dict set sized [$leaf getName] 1
  sta::worst_slack_cmd max
  puts [format "eco: clock leaf %s moved beside %d registers, %.1f ps at %s, then %.1f ps" [$leaf getName] \
    [llength $cluster] $worst [get_full_name $pin] [get_property $pin slew_max]]
}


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
# The margin (eco_hold_margin, in the level's config) covers what the detailed route after this stage costs hold
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# The repair takes one cell for every hold buffer, here the HB4xp67, which adds about 75 ps at SS, so a path
# with less setup slack than that is left alone (the depth output's valid register, at the route stage of
# t37). A second pass with the kit's buffers takes those paths.
set_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

report_check_types -max_slew -max_capacitance -violators > [report_file eco.electrical.rpt]
