# Functional ECO: the router's checker on the routed wires, with every net a signal net

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source $flow_dir/dfd_top/feco_procs.tcl
set_thread_count $threads

# A session of its own, since the checker keeps the data of an earlier route in the same session: in the router's
# session it found nothing, where a new one found the two corner spacings of t43's first route
read_lefs
read_db $::env(FECO_CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set route_names [read_lines $::env(FECO_NETS)]
lassign [lindex [read_lines $::env(FECO_BOX)] 0] x0 y0 x1 y1
set margin [expr {2 * $units}]
set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]

# One gcell as wide as the box, with the box's lower left corner on a gcell corner
# The checker reports shapes that its gcell lines cut as violations: on the database's own gcells, 23 of the 25 in
# t43's first box stood on such lines.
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

# Check
set all_drc [file rootname $::env(FECO_DRC)].check.rpt
file delete $all_drc
drt::check_drc -box $box -output_file $all_drc

# Violations that name a routed net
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
