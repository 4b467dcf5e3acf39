# A level's hand-off LEF and Liberty view at one corner, read in a session of their own: every signal pin on the
# edge and layer that the level's config plans, pin limits in the Liberty, and the view's port timing against the
# netlist's (checks/LEVEL.views.CORNER.netlist.slack, from checks/handoff_ports.tcl)

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
source $repo_dir/checks/port_slack.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set misses {}

# Pin edges and layers
# Pins go on the layers that flow/floorplan.tcl places them on, which are read from there
set file [open $flow_dir/floorplan.tcl]
set floorplan [read $file]
close $file
regexp -line {^set pin_layer_horizontal (\S+)} $floorplan -> horizontal_layer
regexp -line {^set pin_layer_vertical (\S+)} $floorplan -> vertical_layer

read_lef $tech_lef
read_lef $handoff_dir/$level.lef
set master [[ord::get_db] findMaster $level]
set width [$master getWidth]
set height [$master getHeight]
set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  lappend lef_pins $name
  set side ""
  dict for {planned patterns} $pin_sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $planned
      }
    }
  }
  if {$side eq ""} {
    lappend misses "pin $name has no planned edge"
    continue
  }
  set layer [expr {$side in {north south} ? $vertical_layer : $horizontal_layer}]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set on [[$box getTechLayer] getName]
      set edge [dict get [list north [expr {[$box yMax] == $height}] south [expr {[$box yMin] == 0}] \
        east [expr {[$box xMax] == $width}] west [expr {[$box xMin] == 0}]] $side]
      if {$on ne $layer || [[$box getTechLayer] getRoutingLevel] > $top} {
        lappend misses "pin $name is on $on, not $layer"
      }
      if {!$edge} {
        lappend misses "pin $name is off the $side edge"
      }
    }
  }
  if {!$shapes} {
    lappend misses "pin $name has no shape"
  }
}

# Pin limits
set file [open $handoff_dir/${level}_$corner.lib]
set liberty [read $file]
close $file

# The view's head: written from the finished database, with its outputs timed through the port wire
lassign [split $liberty \n] first second
if {![string match "*From the finished database*" $first]} {
  lappend misses "the Liberty view was not written from the finished database"
}
if {![string match "*Output tables timed at each load*" $second]} {
  lappend misses "the Liberty view's output tables are not timed through the port wire"
}
set lib_pins {}
foreach chunk [lrange [split [string map [list "pin(\"" \x01] $liberty] \x01] 1 end] {
  regexp {^([^"]+)"} $chunk -> name
  if {$name in {VDD VSS}} continue
  lappend lib_pins $name
  regexp {direction : (\w+);} $chunk -> direction
  if {![regexp {^[^\}]*max_transition : [0-9.]+;} $chunk]} {
    lappend misses "Liberty pin $name has no max_transition"
  }
  if {$direction eq "output" && ![regexp {^[^\}]*max_capacitance : [0-9.]+;} $chunk]} {
    lappend misses "Liberty output $name has no max_capacitance"
  }
}
foreach name $lef_pins {
  if {$name ni $lib_pins} {
    lappend misses "LEF pin $name is not in the Liberty view"
  }
}
foreach name $lib_pins {
  if {$name ni $lef_pins} {
    lappend misses "Liberty pin $name is not in the LEF"
  }
}

# The view in a wrapper with the netlist's ports
set file [open $handoff_dir/6_final.v]
set netlist [read $file 100000]
close $file
regexp {module \S+ \(([^;]*)\);} $netlist -> ports
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;$} $netlist]
set ports [lmap port [split $ports ,] { string trim $port }]
set wrapper $handoff_dir/checks/${level}_view.v
set file [open $wrapper w]
puts $file "module ${level}_view ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file " $level view ([join [lmap port $ports { string cat .$port ( $port ) }] {, }]);"
puts $file "endmodule"
close $file

read_liberty $handoff_dir/${level}_$corner.lib
read_verilog $wrapper
link_design ${level}_view
read_sdc $handoff_dir/checks/$level.views.$corner.sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port timing
# Inputs' setup and hold and outputs' setup must agree within 1 ps, because both sides are the same paths and the
# view's tables are read at the SDC's load, close to an index. An output's hold is only reported: the view has one
# arc for each output, from the latest path, so the level above sees a hold slack at least as good as the netlist's.
set tolerance 1.0
set sdc $handoff_dir/checks/$level.views.$corner.sdc
set expected [read_port_slacks $handoff_dir/checks/$level.views.$corner.netlist.slack]
set found [port_slacks]

# Exceptions and constants on each port, from the SDC both sides are timed with
set file [open $sdc]
set commands [split [string map [list \\\n " "] [read $file]] \n]
close $file
set port_rules {}
foreach command $commands {
  if {![regexp {^(set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_disable_timing)\s+(.*)$} \
    $command -> verb arguments]} continue
  set qualifiers [lsearch -all -inline -regexp [regexp -all -inline -- {-\w+} $arguments] {^-(setup|hold|ignore_clock_latency)$}]
  if {$verb eq "set_case_analysis"} {
    regexp {^(\S+)} $arguments -> qualifiers
  }
  set position ""
  foreach token [regexp -all -inline -- {-(?:from|to|through)\M|get_ports\s+(?:\{[^\}]*\}|[^\]\s]+)} $arguments] {
    if {[string index $token 0] eq "-"} {
      set position $token
      continue
    }
    set rule [string trim [join [list $verb {*}$qualifiers $position]]]
    foreach name [string trim [regsub {^get_ports\s+} $token ""] "{}"] {
      dict lappend port_rules $name $rule
    }
  }
}

# The rules that bear on one side of a port: setup for -setup and max delays, hold for -hold and min delays
proc side_rules {name side} {
  if {![dict exists $::port_rules $name]} {
    return {}
  }
  set other [dict get {setup hold hold setup} $side]
  lmap rule [lsort -unique [dict get $::port_rules $name]] {
    if {[regexp "(^|\\s)-$other\\M" $rule] || ($side eq "setup" && [string match set_min_delay* $rule]) ||
      ($side eq "hold" && [string match set_max_delay* $rule])} continue
    set rule
  }
}

# A slack as the tables give it: a number, none where nothing is timed (OpenSTA's infinity counts as none), or
# bad for anything else, such as an empty field
proc slack_value {slack} {
  if {$slack eq "none"} {
    return none
  }
  if {![string is double -strict $slack] || [string match -nocase *nan* $slack] || $slack <= -1e29} {
    return bad
  }
  expr {$slack >= 1e29 ? "none" : $slack}
}

set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set clock_pins [get_full_name $pin] [get_property $clock name]
  }
}

# Ports the view and the netlist cannot be compared on are listed with the reason, under the sides it holds for
set worst {input_setup {0.0 -} input_hold {0.0 -} output_setup {0.0 -} output_hold {0.0 -}}
set uncompared {}
set compared 0
set view_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $view_ports} continue
  lappend view_ports $name
  set direction [dict get {input input output output tristate output bidirect inout} [get_property $port direction]]
  if {[dict exists $clock_pins $name]} {
    dict lappend uncompared "setup and hold, source of clock [dict get $clock_pins $name], whose netlist slack is\
      that of the registers inside" $name
    continue
  }
  if {$direction eq "inout"} {
    dict lappend uncompared "setup and hold, inout, whose netlist table has its output side only" $name
    continue
  }
  if {![dict exists $expected $name]} {
    lappend misses "port $name is not in the netlist"
    continue
  }
  set netlist_slacks [dict get $expected $name]
  if {[llength $netlist_slacks] != 2} {
    lappend misses "port $name has [llength $netlist_slacks] slacks in the netlist table, not 2"
    continue
  }
  set reasons {}
  set timed 0
  foreach side {setup hold} view [dict get $found $name] netlist $netlist_slacks {
    set key ${direction}_$side
    set rules [side_rules $name $side]
    set view_value [slack_value $view]
    set netlist_value [slack_value $netlist]
    if {"bad" in [list $view_value $netlist_value]} {
      lappend misses "$name $side slack is not a number: view '$view', netlist '$netlist'"
      continue
    }
    if {$view_value eq "none" && $netlist_value eq "none"} {
      dict lappend reasons [expr {[llength $rules] ? [join $rules ", "] : "no timed path in the view or the netlist"}] $side
      continue
    }
    if {"none" in [list $view_value $netlist_value]} {
      lappend misses [format "%s %s timed on one side only: view %s, netlist %s%s" $name $side $view $netlist \
        [expr {[llength $rules] ? " ([join $rules {, }])" : ""}]]
      continue
    }

    # The view's arcs hold the block's clock latency, which such a bound leaves out in the netlist
    set unmodelled [lsearch -all -inline $rules *-ignore_clock_latency*]
    if {[llength $unmodelled]} {
      dict lappend reasons [format "%s, which the view's arcs cannot carry (view %s ps, netlist %s ps)" \
        [join $unmodelled ", "] $view $netlist] $side
      continue
    }

    set timed 1
    set difference [expr {$key eq "output_hold" ? $view - $netlist : abs($view - $netlist)}]
    if {$difference > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $difference $name]
    }
    if {$key ne "output_hold" && $difference > $tolerance} {
      lappend misses [format "%s %s slack: view %s ps, netlist %s ps" $name $side $view $netlist]
    }
  }
  incr compared $timed
  dict for {reason sides} $reasons {
    dict lappend uncompared "[join $sides { and }], $reason" $name
  }
}
foreach name [dict keys $expected] {
  if {$name ni $view_ports} {
    lappend misses "port $name of the netlist is not in the view"
  }
}
if {!$compared} {
  lappend misses "no port was timed on both sides"
}

dict for {reason names} $uncompared {
  puts "UNCOMPARED $reason: [join $names { }]"
}
foreach miss $misses {
  puts "MISS $miss"
}
set uncompared_count [llength [lsort -unique [concat {*}[dict values $uncompared]]]]
puts [format "handoff views %s %s: %d pins, %d ports compared, %d listed as not comparable, worst difference inputs setup %.3f ps (%s),\
  hold %.3f ps (%s), outputs setup %.3f ps (%s); outputs' hold up to %.3f ps better in the view (%s); %d misses: %s" \
  $level $corner [llength $lef_pins] $compared $uncompared_count {*}[dict get $worst input_setup] \
  {*}[dict get $worst input_hold] {*}[dict get $worst output_setup] {*}[dict get $worst output_hold] [llength $misses] \
  [expr {[llength $misses] ? "FAIL" : "PASS"}]]
exit [expr {[llength $misses] ? 1 : 0}]
