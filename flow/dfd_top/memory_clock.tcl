# The tile banks' memories against the registers that they exchange data with: the lead, the register-pair skew
# and the spread over every sink, at SS in functional mode, as the clock tree stage and the ECO measure them
# before each memory's delay (floorplan document, section Field clock). Sourced by flow/dfd_top/cts.tcl and
# flow/dfd_top/eco.tcl.
#
# A memory clocks before its registers by memory_lead (the level's config) at most, so that its 50 ps hold
# leaves little padding at its inputs at FF. Two limits bound the lead from above, and each memory gets delay in
# front of its own buffer until it keeps both:
# - pair skew: for each register on its inputs or outputs, the register's late arrival less the memory's early
#   arrival, less the pessimism that the two share (late less early at their last common clock pin), as the flat
#   timing check takes it, at most memory_pair_skew;
# - spread: the memory's arrival, midway between early and late, no more than memory_spread before the latest
#   register of the design (the top's own, and each partition's at its pin plus the latest latency that its view
#   measured).

proc memory_partner_clocks {memory} {
  set inputs [get_pins -of_objects $memory -filter "direction == input && lib_pin_name != clk"]
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  set clocks {}
  foreach register [lsort -unique [concat [sta::find_fanin_insts $inputs 1 1 0 0 0 0] \
      [sta::find_fanout_insts $outputs 1 1 0 0 0 0]]] {
    if {[get_full_name $register] eq ""} continue
    lappend clocks {*}[get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
  }
  if {![llength $clocks]} {
    error "memory clock: [get_full_name $memory] exchanges data with no register"
  }
  return $clocks
}

# Early (min) or late (max) arrival of core_clk's rising edge at a pin at SS, in seconds
proc ss_edge {pin side} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  if {![dict exists $found [list core_clk ss rise]]} {
    error "memory clock: no $side arrival of core_clk at [get_full_name $pin]"
  }
  dict get $found [list core_clk ss rise]
}

proc ss_midway {pin} {
  expr {([ss_edge $pin min] + [ss_edge $pin max]) / 2.0}
}

# The clock pins above a pin, nearest first, along the timing graph's clock edges
proc clock_path_pins {pin} {
  set pins {}
  set vertex [lindex [$pin vertices] 0]
  for {set depth 0} {$depth < 400} {incr depth} {
    set next ""
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[sta::is_clock [$edge from_pin]]} {
        set next [$edge from]
        break
      }
    }
    $edges finish
    if {$next eq ""} {
      break
    }
    set vertex $next
    lappend pins [$vertex pin]
  }
  return $pins
}

# The latest register of the design at SS, midway: the top's own and each partition's pin plus its view's
# latest latency
proc latest_register {} {
  set latest 0.0
  dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
    set latest [expr {max($latest, [dict get $corners ss])}]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ dfd_s*"] -filter "lib_pin_name == core_clk"] {
    set view_max [view_clock_latency [get_property [$pin instance] ref_name] SS max]
    set latest [expr {max($latest, [ss_midway $pin] + $view_max)}]
  }
  return $latest
}

set ::memory_partner_paths [dict create]

# {lead skew partner spread}: a memory's lead before the mean of its registers, its worst pair skew and the register
# that sets it, and its spread against the latest register, all in seconds
proc memory_timing {clock_pin partners latest} {
  sta::worst_slack_cmd max
  set above [clock_path_pins $clock_pin]
  set memory_early [ss_edge $clock_pin min]
  set memory_late [ss_edge $clock_pin max]
  set memory [expr {($memory_early + $memory_late) / 2.0}]
  set sum 0.0
  set skew -1.0
  set worst ""
  foreach pin $partners {
    set early [ss_edge $pin min]
    set late [ss_edge $pin max]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    set shared 0.0
    # A register's own clock path does not change while the memories get their delay, so it is walked once
    set key [get_full_name $pin]
    if {![dict exists $::memory_partner_paths $key]} {
      dict set ::memory_partner_paths $key [clock_path_pins $pin]
    }
    foreach source [dict get $::memory_partner_paths $key] {
      if {$source in $above} {
        set shared [expr {[ss_edge $source max] - [ss_edge $source min]}]
        break
      }
    }
    set pair [expr {max($late - $memory_early, $memory_late - $early) - $shared}]
    if {$pair > $skew} {
      set skew $pair
      set worst [get_full_name $pin]
    }
  }
  list [expr {$sum / [llength $partners] - $memory}] $skew $worst [expr {$latest - $memory}]
}

# Delay that a memory needs, in seconds: the most of its lead past the design and of its pair skew and spread past
# their limits less the room that the stage keeps (memory_room, 5 ps) for the detailed route after the ECO. The
# clock tree stage keeps no more than that, although its estimates missed extraction by 20 to 70 ps on single
# branches (t20): the ECO measures again on the extraction, and can delay a memory that came out early but
# cannot speed up one that came out late.
proc memory_short {timing} {
  lassign $timing lead skew worst spread
  tcl::mathfunc::max [expr {$lead - $::memory_lead}] [expr {$skew - $::memory_pair_skew + $::memory_room}] \
    [expr {$spread - $::memory_spread + $::memory_room}]
}

proc memory_report {label name timing} {
  lassign $timing lead skew worst spread
  puts [format "%s: memory %s, lead %.1f ps (design %.1f), pair skew %.1f ps with %s (limit %.1f), spread %.1f ps (limit %.1f)" \
    $label $name [expr {$lead * 1e12}] [expr {$::memory_lead * 1e12}] [expr {$skew * 1e12}] $worst \
    [expr {($::memory_pair_skew - $::memory_room) * 1e12}] [expr {$spread * 1e12}] \
    [expr {($::memory_spread - $::memory_room) * 1e12}]]
}
