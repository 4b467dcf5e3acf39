# Output tables of a level's Liberty view at one corner, rewritten in place with each output timed at each load
# through the port's extracted wire. Sourced by flow/abstract.tcl for a finished database, in the session that
# has just written the view, so that the design is read and the clock port has its slope as for the view.

if {![info exists views_dir] || ![info exists timing_note]} {
  error "view_outputs: source this from flow/abstract.tcl, which writes the view first"
}
set path $views_dir/${level}_$corner.lib

# write_timing_model times an output with no load outside the block and adds its driver cell's own table for the
# load, as if the driver's pin were the port. The wire to the port then keeps its no-load delay and does not shield
# the load. We time each output again with the load at each index on the port, without derates as the writer does.

proc liberty_numbers {text} {
  lmap value [split [string map {" " ""} $text] ,] { expr {double($value)} }
}

# A table's value at a load, on the line through its two nearest indices, as OpenSTA reads one
proc table_at {indices values load} {
  set i 0
  while {$i < [llength $indices] - 2 && $load > [lindex $indices $i+1]} {
    incr i
  }
  lassign [lrange $indices $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Without derates, as the writer times the view
unset_timing_derate

# Outputs in the view
set file [open $path]
set lines [split [read $file] \n]
close $file
if {![string match "*From the finished database*" [lindex $lines 0]]} {
  error "view_outputs: $path was not written from the finished database"
}
if {[string match "*timed at each load*" [lindex $lines 1]]} {
  error "view_outputs: $path has been rewritten already"
}

set outputs {}
set output_caps [dict create]
set output_indices [dict create]
set output_tables [dict create]
set pin ""
set output 0
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
    set output 0
  } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    set output [expr {$direction eq "output"}]
    if {$output} {
      lappend outputs $pin
    }
  } elseif {$output && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> cap]} {
    dict set output_caps $pin [expr {double($cap)}]
  } elseif {$output && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    dict lappend output_tables $pin $table
  } elseif {$output && [regexp {^\s*index_1\("([^"]*)"\);} $line -> text]} {
    dict set output_indices $pin [lsort -real -unique [concat [liberty_numbers $text] \
      [expr {[dict exists $output_indices $pin] ? [dict get $output_indices $pin] : {}}]]]
  }
}
if {![llength $outputs]} {
  error "view_outputs: $path has no outputs"
}
foreach pin $outputs {
  if {![dict exists $output_caps $pin]} {
    error "view_outputs: output $pin has no capacitance"
  }
  set found [expr {[dict exists $output_tables $pin] ? [lsort -unique [dict get $output_tables $pin]] : {}}]
  if {$found ne {cell_fall cell_rise fall_transition rise_transition}} {
    error "view_outputs: output $pin has tables {$found}, not a delay and a transition table for each edge"
  }
}

# Pins that drive each output port, for the parasitics check
set block [ord::get_db_block]
set drivers [dict create]
foreach pin $outputs {
  set port [$block findBTerm $pin]
  if {$port eq "NULL" || [$port getIoType] ne "OUTPUT"} {
    error "view_outputs: $level has no output port $pin"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "view_outputs: output $pin has no net"
  }
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "view_outputs: output $pin has no driver"
  }
  dict set drivers $pin $names
}

# OpenSTA keeps the old parasitics of a port's net when the port's load changes, so the SPEF is read again after
# every change of load.
proc load_parasitics {} {
  read_spef $::build_dir/6_final.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [split [sta::redirect_string_end] \n]
  set unannotated [lmap line [lsearch -all -inline $report " *"] { string map {\\ ""} [string trim $line] }]
  dict for {pin names} $::drivers {
    foreach name $names {
      if {$name in $unannotated} {
        error "view_outputs: output $pin has no parasitics on its net from $::build_dir/6_final.spef (driver $name)"
      }
    }
  }
}

# Arrival and slew at each port
# The index is the driver's whole load and the pin's capacitance is the wire's and the pins' inside, so the port
# gets the index less that capacitance. measured holds {pin {rise|fall {driver load {arrival slew}}}}.
set measured [dict create]
foreach load [concat none [lsort -real -unique [concat {*}[dict values $output_indices]]]] {
  set ports {}
  dict for {pin indices} $output_indices {
    set cap [dict get $output_caps $pin]
    set outside [expr {$load eq "none" ? 0.0 : $load - $cap}]
    if {$load ne "none" && ($outside <= 0 || $load ni $indices)} {
      set outside 0.0
    } else {
      lappend ports $pin
    }
    set_load -pin_load $outside [get_ports $pin]
  }
  if {![llength $ports]} continue
  load_parasitics
  sta::find_timing -full_update
  foreach pin $ports {
    set port [get_ports $pin]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set driver_load [expr {$load eq "none" ? [dict get $output_caps $pin] : $load}]
    foreach rf {rise fall} {
      set worst [sta::vertex_worst_arrival_path_rf $vertex $rf max]
      if {$worst eq "NULL" || $worst eq ""} {
        error "view_outputs: output $pin has no $rf arrival"
      }
      dict set measured $pin $rf $driver_load [list [sta::time_sta_ui [$worst arrival]] [get_property $port slew_max_$rf]]
    }
  }
}

# Measured values at a pin's indices, those below its capacitance along the first segment above it
proc measured_at {pin rf item indices} {
  set points [dict get $::measured $pin $rf]
  set loads [lsort -real [dict keys $points]]
  set values [lmap load $loads { lindex [dict get $points $load] $item }]
  lmap load $indices {
    expr {[dict exists $points $load] ? [lindex [dict get $points $load] $item] : [table_at $loads $values $load]}
  }
}

# New tables
# A delay table keeps the writer's arrival with no load outside and takes the measured change from there. A
# transition table takes the slew at the port.
set text {}
set pin ""
set output 0
set table ""
set rewritten 0
set changes [dict create]
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
    set output 0
  } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    set output [expr {$direction eq "output"}]
  } elseif {$output && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set indices {}
  } elseif {$output && $table ne "" && [regexp {^\s*index_1\("([^"]*)"\);} $line -> index_text]} {
    set indices [liberty_numbers $index_text]
  } elseif {$output && $table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values_text]} {
    set values [liberty_numbers $values_text]
    if {[llength $indices] < 2 || [llength $indices] != [llength $values]} {
      error "view_outputs: $table of output $pin is not a table by load"
    }
    set rf [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
    if {[string match cell_* $table]} {
      set arrivals [measured_at $pin $rf 0 $indices]
      set unloaded [lindex [dict get $measured $pin $rf [dict get $output_caps $pin]] 0]
      set base [table_at $indices $values [dict get $output_caps $pin]]
      set new_values [lmap arrival $arrivals { expr {$base + $arrival - $unloaded} }]
      set change [tcl::mathfunc::max {*}[lmap old $values new $new_values { expr {abs($new - $old)} }]]
      if {![dict exists $changes $pin] || $change > [dict get $changes $pin]} {
        dict set changes $pin $change
      }
      set values $new_values
    } else {
      set values [measured_at $pin $rf 1 $indices]
    }
    set line "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
    set table ""
    incr rewritten
  }
  lappend text $line
}
if {$rewritten != 4 * [llength $outputs]} {
  error "view_outputs: rewrote $rewritten tables for [llength $outputs] outputs"
}

set text [linsert $text 1 "/* Output tables timed at each load through the port's extracted wire */"]
set file [open $path w]
puts -nonewline $file [join $text \n]
close $file

# Largest change in delay at each output, over its indices
foreach {pin change} [lsort -stride 2 -index 1 -real -decreasing $changes] {
  puts [format "view_outputs: %-24s capacitance %7.3f fF, delay changed by up to %7.3f ps" $pin \
    [dict get $output_caps $pin] $change]
}
puts "view_outputs: $level $corner: $rewritten tables of [llength $outputs] outputs timed at each load on the port"
