# The router's checker on the functional ECO's routed wires (flow/dfd_top/feco.tcl runs it in a session of its own)
#
# Reads FECO_CHECK_DB, the patched database with the routed nets' wires drawn in and every net a signal net, and
# runs the detailed router's checker over FECO_BOX, the box of the routed wires' points, 2 um wider on each side.
# It writes to FECO_DRC the violations that name a net of FECO_NETS. The checker's data from an earlier route in
# the same session stays, so it runs in a session of its own: in the router's session it found nothing, where a
# new session found the two corner spacings of t43's first route.
#
# The checker splits its area at gcell lines and reports shapes cut there as violations: on t43's first route, 23
# of the 25 violations in the box stood on such lines, and none of them named a routed net but two. A single gcell
# as wide as the box, with the box at its corner, leaves no line inside it.

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/dfd_top/feco_procs.tcl
set_thread_count $threads

read_lef $tech_lef
foreach file [concat [cell_lefs $place_vts] [memory_lefs] $extra_lefs] {
  read_lef $file
}
read_db $::env(FECO_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set file [open $::env(FECO_NETS)]
set route_names [split [string trim [read $file]] \n]
close $file
set file [open $::env(FECO_BOX)]
lassign [string trim [read $file]] x0 y0 x1 y1
close $file
set margin [expr {2 * $units}]
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# One gcell as wide as the box, with the box's lower left corner on a gcell corner, over the whole die
set die [$block getDieArea]
set step [expr {max([lindex $box 2] - [lindex $box 0], [lindex $box 3] - [lindex $box 1]) + $units}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
$grid resetGrid
set axes [list X [$die xMin] [$die xMax] [lindex $box 0] Y [$die yMin] [$die yMax] [lindex $box 1]]
foreach {axis low high start} $axes {
  set origin [expr {$start - int(ceil(double($start - $low) / $step)) * $step}]
  set count [expr {int(ceil(double($high - $origin) / $step))}]
  $grid addGridPattern$axis $origin $count $step
}

set all_drc [file rootname $::env(FECO_DRC)].check.rpt
file delete $all_drc
drt::check_drc -box $box -output_file $all_drc

set kept {}
set all 0
if {[file exists $all_drc]} {
  set file [open $all_drc]
  set text [read $file]
  close $file
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    incr all
    foreach {- name} [regexp -all -inline {net:(\S+)} $marker] {
      if {$name in $route_names} {
        lappend kept "violation type:$marker"
        break
      }
    }
  }
}
set file [open $::env(FECO_DRC) w]
puts -nonewline $file [join $kept ""]
close $file
puts [format "feco check: %d violations in (%s) um, %d of them with a routed net" $all \
  [join [lmap value $box { format %.3f [expr {double($value) / $units}] }] {, }] [llength $kept]]
