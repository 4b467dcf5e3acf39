# Views of a level for the level above and for hand-off: LEF abstract and Liberty for one corner (CORNER = SS, FF
# or TT), from the placed database (VIEW_STAGE = place), the clock tree's (cts, so that the top can start
# before a partition is routed) or the finished one (final)

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/clock_slope.tcl
set_thread_count $threads

# One corner a session, because with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "place"}]
read_views $corner
set ::writing_views 1
if {$stage eq "final"} {
  read_db $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_constraints func
  read_spef $build_dir/6_final.spef
  set note "From the finished database: propagated clock, extracted parasitics"
} elseif {$stage eq "cts"} {
  read_db $build_dir/5_cts.odb
  set_dont_use $dont_use_cells
  set ::clock_tree_built 1
  read_constraints func
  set_layers
  estimate_parasitics -placement
  set note "Estimate from the clock tree database: propagated clock, placement parasitics"
} else {
  read_db $build_dir/4_place.odb
  set_dont_use $dont_use_cells
  read_constraints func
  set_layers
  estimate_parasitics -placement
  set note "Estimate from the placed database: ideal clock, placement parasitics"
}

# Clock port slope
# The views have no driving cell, but an ideal edge on core_clk leaves the first buffers behind it 11 to 12 ps
# faster than the top's driver does (run v1). A partition's core_clk gets the slope budget that the top holds its
# clock pins to, and the top's the slope that its SDC's driving cell gives there (clock_slope.tcl).
# write_timing_model bakes the slope into the clock arcs, which are scalars, and the clock latency below is
# measured with it.
set clock_slopes [set_clock_port_slope $corner]
set timing_note [format "%s, core_clk slope %.2f ps rising and %.2f ps falling" $note {*}[dict values $clock_slopes]]
puts "views: $timing_note"

set views_dir $build_dir/views
file mkdir $views_dir

proc mark_source {path comment} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# Pin limits
# write_timing_model gives the pins no limits, so the level above would hold them to a design-wide setting. Every
# signal pin gets the kit's 320 ps slew limit, and an output the load limit of the cell that drives it here.
proc kit_load_limit {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
  foreach path [cell_libs $::corner $vt] {
    set text [exec zcat -f $path]
    set start [string first "cell ($master)" $text]
    if {$start < 0} continue
    if {[regexp -start $start {max_capacitance : ([0-9.]+);} $text -> limit]} {
      return $limit
    }
  }
  error "views: no load limit for $master"
}

set block [ord::get_db_block]
set load_limits [dict create]
set port_limits [dict create]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getSigType] ne "SIGNAL"} continue
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set master [[[$iterm getInst] getMaster] getName]
      if {![dict exists $load_limits $master]} {
        dict set load_limits $master [kit_load_limit $master]
      }
      dict set port_limits [$port getName] [dict get $load_limits $master]
    }
  }
}

set path $views_dir/${level}_$corner.lib
set file [open $path]
set lines [split [read $file] \n]
close $file
set pin ""
set limited 0
set text {}
foreach line $lines {
  lappend text $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
  if {$pin eq "" || $pin in {VDD VSS} || ![regexp {^(\s*)direction : (input|output);} $line -> indent direction]} continue
  lappend text "${indent}max_transition : 320;"
  if {$direction eq "output"} {
    if {![dict exists $port_limits $pin]} {
      error "views: output $pin has no driver"
    }
    lappend text "${indent}max_capacitance : [dict get $port_limits $pin];"
  }
  set pin ""
  incr limited
}
set file [open $path w]
puts -nonewline $file [join $text \n]
close $file
puts "views: limits on $limited pins"
mark_source $path "/* $timing_note */"

# Clock latency
# Liberty's clock tree paths are the earliest and the latest register, late-derated, so neither is where the
# registers clock on average. The level above balances its own registers against this mean, taken from the pin
# midway between early and late as the port budgets are. The view has no driving cell, so the pin is at 0, with
# the slope set above.
lassign [::clock_arrival::measure core_clk] clock latencies
set file [open $views_dir/${level}_$corner.clock w]
puts $file "# $timing_note"
if {[dict size $latencies]} {
  set times [lmap {pin corners} $latencies { expr {[lindex [dict values $corners] 0] * 1e12} }]
  puts $file [format "core_clk registers %d mean %.2f min %.2f max %.2f" [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
} else {
  puts $file "core_clk ideal"
}
close $file

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  mark_source $views_dir/$level.lef "# $note"
}

# Output tables through the port wire
# write_timing_model leaves out the wire between an output's driver and its port, so a view from the finished
# database gets its output tables timed again at each load through the extracted wire (view_outputs.tcl), and
# the top is built from and handed off with those. The estimates from the placed and clock tree databases keep
# the writer's tables. This comes last, because it takes the derates off and changes the outputs' loads.
if {$stage eq "final"} {
  source $flow_dir/view_outputs.tcl
}
