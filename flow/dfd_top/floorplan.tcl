# Top floorplan: SRAM field, slice quad, selector, channels and pins

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no view of $name"
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]
}

# Macros sit on whole M5 tracks and site columns (0.432 um) and on whole row pairs and M4
# tracks (2.16 um), so that a mirrored slice keeps its pins on track
set grid_x 0.432
set grid_y 2.16

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc place_block {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set units [$block getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

lassign [master_size dfd_slice] slice_width slice_height
lassign [master_size dfd_selector] selector_width selector_height
lassign [master_size fakeram_256x64] bank_width bank_height

# West to east: I/O channel, SRAM field with two logic channels, slice quad, selector, I/O channel
set field_x [snap_up [expr {$core_margin + $io_channel}] $grid_x]
set west_column_x $field_x
set middle_column_x [snap_up [expr {$west_column_x + $bank_width + $bank_channel}] $grid_x]
set east_column_x [snap_up [expr {$middle_column_x + $bank_width}] $grid_x]
set quad_x [snap_up [expr {$east_column_x + $bank_width + $bank_channel}] $grid_x]
set quad_east_x [snap_up [expr {$quad_x + $slice_width}] $grid_x]
set selector_x [snap_up [expr {$quad_east_x + $slice_width}] $grid_x]
set die_width [snap_up [expr {$selector_x + $selector_width + $io_channel + $core_margin}] $grid_x]

# South to north: slice row, spine, mirrored slice row; the selector hangs from the top edge.
# When the selector's column is the taller, the slices rise by the channel under the
# selector, so that this channel runs west under the slices to the SRAM field.
set quad_height [expr {2 * $slice_height + $spine}]
set core_height [expr {max($quad_height, [snap_up [expr {$selector_channel + $selector_height}] $grid_y])}]

# The outline is a 2:1 rectangle. A row of blocks wider than twice the height raises the core, and the width
# left over goes to the east I/O channel.
set base_height [expr {[snap_up $core_margin $grid_y] + $core_height + $core_margin}]
if {$die_width > 2 * [snap_up $base_height $grid_y]} {
  set core_height [expr {$core_height + [snap_up [expr {$die_width / 2 - $base_height}] $grid_y]}]
}
set core_top [expr {[snap_up $core_margin $grid_y] + $core_height}]
set south_row_y [snap_up $core_margin $grid_y]
if {$core_height - $quad_height >= $selector_channel} {
  set south_row_y [snap_up [expr {$core_margin + $selector_channel}] $grid_y]
}
set north_row_y [snap_up [expr {$south_row_y + $slice_height + $spine}] $grid_y]
set selector_y [snap_down [expr {$core_top - $selector_height}] $grid_y]
set die_height [snap_up [expr {$core_top + $core_margin}] $grid_y]
set die_width [expr {2 * $die_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Partitions
place_block u_slice0 $quad_x $south_row_y R0
place_block u_slice1 $quad_x $north_row_y MX
place_block u_slice2 $quad_east_x $south_row_y R0
place_block u_slice3 $quad_east_x $north_row_y MX
place_block u_selector $selector_x $selector_y R0

# Tile banks in three columns of four, stacked down from the top edge. The west column
# (right banks R2 to R5) and the middle column (L4, L5, R0, R1) face the channel between
# them; the east column (L0 to L3) faces the channel beside the slices, which also holds
# the column reader and the launch register.
set bank_pitch [snap_up $bank_height $grid_y]
set top_bank_y [snap_down [expr {$core_top - $bank_height}] $grid_y]
foreach inst [memory_insts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "unexpected SRAM [$inst getName]"
  }
  set column [expr {$bank / 4}]
  set y [expr {$top_bank_y - (3 - $bank % 4) * $bank_pitch}]
  switch $column {
    0 { place_block [$inst getName] $east_column_x $y MY }
    1 { place_block [$inst getName] $middle_column_x $y R0 }
    2 { place_block [$inst getName] $west_column_x $y MY }
  }
}
set field_bottom [expr {$top_bank_y - 3 * $bank_pitch}]

foreach inst [memory_insts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] is not placed"
  }
}

# Pins: tile stream west, depth stream east, clock entry at the southwest corner,
# AHB under the SRAM field, test ports under the selector's channel
spread_pins {core_clk core_rst_n} south $core_margin [expr {$field_x - 1.0}]
# The AHB group's second slot stays free, where ahb_hresetn once stood twice, so that every pin keeps the
# place that release 1.0 gave it
set ahb_pins [bus_bits ahb_h*]
set ahb_step [expr {($quad_x - $field_x) / double([llength $ahb_pins] + 2)}]
spread_pins fab_clk south $field_x [expr {$field_x + $ahb_step}]
spread_pins $ahb_pins south [expr {$field_x + 2 * $ahb_step}] $quad_x
spread_pins [concat scan_en test_mode [bus_bits scan_in*] [bus_bits scan_out*]] south \
  $selector_x [expr {$selector_x + $selector_width}]
spread_pins [concat [bus_bits tile_tdata*] tile_tvalid tile_tlast tile_tuser tile_tready] west \
  [expr {$field_bottom + 2.0}] [expr {$core_top - 2.0}]
# The depth pins stay within 60 um at the spine's height, because depth_tready loads all
# the depth port registers directly and leaves them little more than half the cycle
set depth_centre [expr {($south_row_y + $slice_height + $north_row_y) / 2}]
spread_pins [concat [bus_bits depth_tdata*] depth_tvalid depth_tlast depth_tready] east \
  [expr {$depth_centre - 30.0}] [expr {$depth_centre + 30.0}]

# Channel widths for the report
set channels [list \
  "west I/O channel" [expr {$west_column_x - $core_margin}] \
  "bank channel between the west and middle columns" [expr {$middle_column_x - $west_column_x - $bank_width}] \
  "bank channel beside the slices" [expr {$quad_x - $east_column_x - $bank_width}] \
  "spine" [expr {$north_row_y - $south_row_y - $slice_height}] \
  "channel under the slices" [expr {$south_row_y - $core_margin}] \
  "strip over the north slices" [expr {$core_top - $north_row_y - $slice_height}] \
  "channel under the selector" [expr {$selector_y - $core_margin}] \
  "east I/O channel" [expr {$die_width - $core_margin - $selector_x - $selector_width}] \
  "field south end (height)" [expr {$field_bottom - $core_margin}]]
set file [open [report_file channels.rpt] w]
foreach {name width} $channels {
  puts $file [format "%-52s %7.3f um" $name $width]
}
close $file
