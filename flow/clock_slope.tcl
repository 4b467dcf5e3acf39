# The slope on a level's clock port (core_clk) with which its views are written (flow/abstract.tcl) and its
# hand-off netlist is checked against them (checks/handoff_ports.tcl, which reads the slope from the view's
# first line). Sourced after common.tcl. It is kept out of common.tcl and the levels' configs, which every stage
# reads, so that a change here reruns only the views.

# Clock slope budget at a partition's clock pin (ps, both edges), by level and corner
# The top drives each partition's core_clk from a driver of its own beside the pin's branch buffer
# (flow/dfd_top/cts.tcl): a BUFx4f_ASAP7_75t_R for a slice and a BUFx16f_ASAP7_75t_R for the selector. A driver's
# slope makes the first buffers behind the pin slower than an ideal edge does (11 to 12 ps behind a BUFx4f, run
# v1). A partition's views are written with this slope on core_clk and their clock latency is measured with it,
# so the top must drive every partition clock pin as assumed here: from that driver, alone on the pin, with about
# 30 ps at its input, through 2.5 fF of its own wire (14 um on M5 or M6) at most.
# Each figure is the input transition that, on the partition's port with no driver, gives its first clock
# buffers the slope that OpenSTA gives them with that driver and load: the driver into the partition's extracted
# clock net (slice 4.4 fF of pins and 3.2 fF of wire at SS, selector 4.4 and 12.4 fF) and 2.5 fF of top wire.
# OpenSTA adds a port's transition to the slope that the wire gives an ideal edge, so the figure is the
# difference of the two. Behind a BUFx4f the selector's long wire to its first buffers hid part of the driver's
# resistance from an edge on an ideal port, and its registers clocked about 5 ps later than its pin plus its view
# (k15), so the selector has the stronger driver and the smaller figure (v3).
set partition_clock_slopes {
  dfd_slice {SS 36.9 FF 15.8 TT 22.9}
  dfd_selector {SS 13.4 FF 5.9 TT 8.3}
}

# A kit cell's output transition at an input slope (ps) and a load (fF), at a corner, as {rise ps fall ps}: its
# Liberty tables read on the lines through their two nearest indices, beyond the last ones too, as OpenSTA reads
# them
proc kit_output_slopes {cell corner input_slope load} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
    error "kit_output_slopes: $cell is not a kit cell"
  }
  set cell_text ""
  foreach path [cell_libs $corner $vt] {
    set text [exec zcat -f $path]
    set start [string first "cell ($cell)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set cell_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    break
  }
  if {$cell_text eq ""} {
    error "kit_output_slopes: no Liberty of $cell at $corner"
  }
  set numbers {{text} { lmap value [split [string map {" " ""} $text] ,] { expr {double($value)} } }}
  set line_at {{indices values x} {
    set i 0
    while {$i < [llength $indices] - 2 && $x > [lindex $indices $i+1]} {
      incr i
    }
    lassign [lrange $indices $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
  }}
  set slopes {}
  foreach edge {rise fall} {
    set pattern [string map [list EDGE $edge] \
      {EDGE_transition \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);}]
    if {![regexp $pattern $cell_text -> slope_text load_text values_text]} {
      error "kit_output_slopes: $cell has no ${edge}_transition table at $corner"
    }
    set slope_indices [apply $numbers $slope_text]
    set load_indices [apply $numbers $load_text]
    set rows [lmap {whole row} [regexp -all -inline {"([^"]*)"} $values_text] { apply $numbers $row }]
    set at_load [lmap row $rows { apply $line_at $load_indices $row $load }]
    dict set slopes $edge [apply $line_at $slope_indices $at_load $input_slope]
  }
  return $slopes
}

# The slope on core_clk at a corner, as {rise ps fall ps}: a partition's budget, or for any other level (the top)
# the output transition of the driving cell that its SDC puts on the inputs, at the SDC's 0 ps input slope, into
# the whole load on the port's net (pins and wire, from the parasitics that the session has read). The load is
# taken as one lump, which fits the top's short port net (its root buffer stands 3 um from the pin). On a net
# with more wire it reads a few ps high: on the slice's, whose 3.2 fF of wire shield part of the 7.6 fF, the
# BUFx4 reads 37.0 ps at SS, where it gives the first buffers 31.9 ps more slope than an ideal edge in OpenSTA.
proc clock_port_slope {corner} {
  if {[dict exists $::partition_clock_slopes $::level]} {
    set slope [dict get $::partition_clock_slopes $::level $corner]
    return [list rise $slope fall $slope]
  }
  set file [open $::repo_dir/constraints/$::level.func.sdc]
  set sdc [read $file]
  close $file
  if {![regexp -line {^\s*set_driving_cell -lib_cell (\S+) -pin \S+ \[all_inputs\]} $sdc -> cell]} {
    error "clock_port_slope: constraints/$::level.func.sdc gives the inputs no driving cell"
  }
  set port [[ord::get_db_block] findBTerm core_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "clock_port_slope: $::level has no net on core_clk"
  }
  set net [get_nets [[$port getNet] getName]]
  kit_output_slopes $cell $corner 0.0 [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

# The slope on core_clk as the views have it
proc set_clock_port_slope {corner} {
  set slopes [clock_port_slope $corner]
  dict for {edge slope} $slopes {
    set_input_transition -$edge $slope [get_ports core_clk]
  }
  return $slopes
}
