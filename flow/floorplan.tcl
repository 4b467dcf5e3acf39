# Floorplan: netlist, scan flops, core size, macros, pins and taps

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/scan.tcl
set_thread_count $threads

read_views SS
read_verilog $build_dir/1_synth.v
link_design $level
set_dont_use $dont_use_cells
read_constraints func

set swapped [swap_scan_flops]
free_scan_outputs $scan_chains
puts "scan: $swapped flops swapped to $scan_flop"

# Core sized for the utilisation target, scan flops counted
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set core_width [expr {sqrt($cell_area / $utilisation / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]

# The die is kept to whole M5 tracks and whole pairs of rows, so that mirrored copies at the top stay on grid
set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / 2.16) * 2.16}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Procedures for the level's own placement of macros and pins
proc bus_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Pins evenly spaced along one die edge, from one coordinate to another in microns
proc spread_pins {names side from to} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {[$die xMax] / double($units)}]
  set die_height [expr {[$die yMax] / double($units)}]
  set layer [expr {$side in {north south} ? $::pin_layer_vertical : $::pin_layer_horizontal}]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $side {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east  { set location [list $die_width $position] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $step}]
  }
}

# A macro's lower left corner on the site and row grid, fixed in place
proc place_memory {inst x y orientation} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_pitch [expr {round($::site_width * $units)}]
  set row_pitch [expr {round($::row_height * $units)}]
  set x [expr {[$core xMin] + int(floor(($x * $units - [$core xMin]) / double($site_pitch))) * $site_pitch}]
  set y [expr {[$core yMin] + int(floor(($y * $units - [$core yMin]) / double($row_pitch))) * $row_pitch}]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc memory_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

suppress_message PPL 70
set pin_layer_horizontal M4
set pin_layer_vertical M5
source $flow_dir/$level/floorplan.tcl

# Taps, and no rows in the halo or in slivers beside macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

set file [open [report_file floorplan.rpt] w]
puts $file [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$die_width - 2 * $core_margin}] [expr {$die_height - 2 * $core_margin}]]
puts $file [format "cell area after scan swap %.1f um2, target utilisation %.2f" $cell_area $utilisation]
puts $file "scan flops $swapped"
foreach inst [memory_insts] {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}] [$inst getOrient]]
}
close $file
report_design_area

save_checkpoint 2_floorplan.odb
