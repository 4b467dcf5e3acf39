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
# The clock pin is left out, because its slack in the netlist is that of the registers inside.
set tolerance 1.0
set expected [read_port_slacks $handoff_dir/checks/$level.views.$corner.netlist.slack]
set found [port_slacks]
set worst {input_setup {0.0 -} input_hold {0.0 -} output_setup {0.0 -} output_hold {0.0 -}}
set clock_pins {}
foreach clock [all_clocks] {
  lappend clock_pins {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
}
set compared 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_pins} continue
  if {![dict exists $expected $name]} {
    lappend misses "port $name is not in the netlist"
    continue
  }
  incr compared
  set direction [get_property $port direction]
  foreach side {setup hold} view [dict get $found $name] netlist [dict get $expected $name] {
    set key ${direction}_$side
    set difference [slack_difference $view $netlist]
    if {$key eq "output_hold" && $difference ne "Inf"} {
      set difference [expr {$view - $netlist}]
    }
    if {$difference > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $difference $name]
    }
    if {$key ne "output_hold" && $difference > $tolerance} {
      lappend misses [format "%s %s slack: view %s ps, netlist %s ps" $name $side $view $netlist]
    }
  }
}

foreach miss $misses {
  puts "MISS $miss"
}
puts [format "handoff views %s %s: %d pins, %d ports timed, worst difference inputs setup %.3f ps (%s), hold %.3f ps (%s),\
  outputs setup %.3f ps (%s); outputs' hold up to %.3f ps better in the view (%s); %d misses: %s" \
  $level $corner [llength $lef_pins] $compared {*}[dict get $worst input_setup] {*}[dict get $worst input_hold] \
  {*}[dict get $worst output_setup] {*}[dict get $worst output_hold] [llength $misses] [expr {[llength $misses] ? "FAIL" : "PASS"}]]
exit [expr {[llength $misses] ? 1 : 0}]
