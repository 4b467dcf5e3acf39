# Selector floorplan: memories in a column on the east side, costs in from the west, results out east

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

proc memory_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

# Stacked memories keep a halo apart: abutted, a wire at their shared corner broke M4 spacing after
# detailed routing (r4).
# A memory's M4 pins land on the M4 tracks (48 nm pitch) only when its origin is a multiple of 2.16 um, where
# the track grid and the 0.27 um rows meet
set memory_grid 2.16
proc grid_down {value} {
  expr {floor($value / $::memory_grid + 1e-6) * $::memory_grid}
}
proc grid_up {value} {
  expr {ceil($value / $::memory_grid - 1e-6) * $::memory_grid}
}

# Cost memories of passes 0 and 1 from the top down and those of pass 2 and the upper row from the bottom
# up, pins facing west, so that the result pins get a channel to the east edge at mid-height
set cost_memories {}
set upper_memory {}
foreach inst [memory_insts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend cost_memories $inst
  } else {
    set upper_memory $inst
  }
}

set y $core_top
foreach inst [lrange $cost_memories 0 1] {
  lassign [memory_size $inst] width height
  set y [grid_down [expr {$y - $height}]]
  place_memory $inst [expr {$core_right - $width}] $y R0
  set y [expr {$y - $macro_halo}]
}

set y [grid_up $core_bottom]
foreach inst [list $upper_memory [lindex $cost_memories 2]] {
  lassign [memory_size $inst] width height
  place_memory $inst [expr {$core_right - $width}] $y R0
  set y [grid_up [expr {$y + $height + $macro_halo}]]
}
set channel_bottom $y
set channel_top [lindex [[lindex $cost_memories 1] getLocation] 1]
set channel_top [expr {$channel_top / double($units)}]

# Cost beats in the middle of the west edge, slice 0 at the top
set costs {}
foreach slice {0 1 2 3} {
  lappend costs cost${slice}_valid {*}[bus_bits cost${slice}_data*]
}
set costs [concat [lreverse $costs] [lreverse [bus_bits cfg_weight*]] [lreverse [bus_bits cfg_conf_threshold*]]]
spread_pins $costs west [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]

# Results in the channel between the memories
set results [concat res_valid res_last stat_tag_error [bus_bits res_data*]]
spread_pins $results east [expr {$channel_bottom + $macro_halo}] [expr {$channel_top - $macro_halo}]

# Clock, reset and scan at the south end
set controls [concat core_clk core_rst_n scan_en [bus_bits scan_in*] [bus_bits scan_out*]]
spread_pins $controls south [expr {0.1 * $die_width}] [expr {0.5 * $die_width}]
