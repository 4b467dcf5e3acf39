# Top placement: port buffers, and the depth output moved beside its pins

# Clock ports and the test controls under case analysis are left alone by buffer_ports
buffer_ports -inputs -outputs

# depth_tready loads the depth port registers and the read pointers directly and leaves them
# only 390 ps, but global placement spreads the depth buffer along the spine, far from the
# pins (the placer here ignores regions). The depth output, its result stations and the logic
# that serves only them are therefore moved into the east I/O channel, turned by a quarter:
# a cell's rank along the spine becomes its height in the channel, and its rank across the
# spine its place across the channel, which spreads them evenly and keeps neighbours close.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(depth_output|result_station)} [$inst getName]]} {
    dict set members $inst 1
  }
}

# Nets with more than 40 pins (clock, reset, scan enable) do not tie a cell to the group
proc serves_only_members {inst members} {
  set linked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set terms [$net getITerms]
    if {[llength $terms] > 40} continue
    foreach bterm [$net getBTerms] {
      if {![string match depth_t* [$bterm getName]]} {
        return 0
      }
    }
    foreach other $terms {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      if {![dict exists $members $cell]} {
        return 0
      }
      set linked 1
    }
  }
  return $linked
}

set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    if {[dict exists $members $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[serves_only_members $inst $members]} {
      dict set members $inst 1
      set grown 1
    }
  }
}
set members [dict keys $members]

# Rank of each cell along and across the spine, and the group's area
set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 0] }]]
set by_y [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [$inst getLocation] 1] }]]
set count [llength $members]
set rank 0
foreach item $by_x {
  dict set along [lindex $item 0] [expr {($rank + 0.5) / $count}]
  incr rank
}
set rank 0
foreach item $by_y {
  dict set across [lindex $item 0] [expr {($rank + 0.5) / $count}]
  incr rank
}
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}

# Target window: the channel's width, centred on the depth pins, a third full
set core [$block getCoreArea]
set left [expr {[[[$block findInst u_selector] getBBox] xMax] + round($macro_halo * $units)}]
set width [expr {[$core xMax] - $left - round(0.5 * $units)}]
set height [expr {min(3.0 * $area / $width, [$core yMax] - [$core yMin] - 2 * $units)}]
set pin_ys [lmap bterm [$block getBTerms] {
  if {![string match depth_t* [$bterm getName]]} continue
  expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0}
}]
set centre [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set bottom [expr {max([$core yMin], min($centre - $height / 2, [$core yMax] - $height))}]

foreach inst $members {
  set x [expr {int($left + [dict get $across $inst] * $width)}]
  set y [expr {int($bottom + [dict get $along $inst] * $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts [format "depth output: %d cells, %.0f um2, moved to %.1f..%.1f um in the east I/O channel" \
  [llength $members] [expr {$area / $units / $units}] [expr {$bottom / $units}] [expr {($bottom + $height) / $units}]]

# The chains were stitched by location before the move, so they are stitched again
foreach line [stitch_scan_chains $scan_chains] {
  puts "scan after the move: $line"
}
