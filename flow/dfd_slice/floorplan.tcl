# Slice floorplan: kernel SRAM in the south-east corner, every pin on the north edge

set core [$block getCoreArea]

# Kernel SRAM flush with the core's south and east edges, pins facing the logic to the west
set kernel [memory_insts]
set width [expr {[[$kernel getMaster] getWidth] / double($units)}]
# The SRAM's M4 pins land on the M4 tracks only when its origin is a multiple of the 48 nm
# track pitch, which the first row (1.08 um) is not. Four rows up (2.16 um) both grids meet.
place_memory $kernel [expr {[$core xMax] / double($units) - $width}] [expr {[$core yMin] / double($units) + 1.08}] R0

# Pins in the middle half of the north edge: column in, clock and reset at the centre, cost out
set pins [concat [bus_bits col_data*] [bus_bits slice_id*] scan_en [bus_bits scan_in*] \
  core_rst_n core_clk cost_valid [bus_bits cost_data*] [bus_bits scan_out*]]
spread_pins $pins north [expr {0.25 * $die_width}] [expr {0.75 * $die_width}]
