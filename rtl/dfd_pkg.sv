// Depth-from-defocus engine: shared sizes and field layouts
package dfd_pkg;

  // Sizing: kernel columns a slice evaluates each clock (3 to 5)
  localparam int COLUMNS_PER_CLOCK = 5;
  localparam int CLOCKS_PER_COLUMN = (COLUMNS_PER_CLOCK == 5) ? 1 : 2;

  // Frame and tile geometry
  localparam int PIXEL_BITS = 10;
  localparam int TILE_SIZE = 64;
  localparam int OUT_TILE = 60;
  localparam int TILES_X = 34;
  localparam int TILES_Y = 26;
  localparam int BEATS_PER_ROW = 10;
  localparam int BEATS_PER_TILE = 1280;
  localparam int WINDOWS_PER_ROW = 15;
  localparam int WINDOWS_PER_TILE = 225;
  localparam int PASSES = 4;
  localparam int CANDIDATES = 16;

  // Kernels
  localparam int COEFF_BITS = 8;
  localparam int KERNEL_TAPS = 25;
  localparam int KERNEL_BITS = 200;
  localparam int KERNEL_BEAT_BITS = 50;
  localparam int KERNELS = 64;

  // Broadcast column (72 bits)
  localparam int COL_BITS = 72;
  localparam int COL_LEFT_LSB = 0;
  localparam int COL_RIGHT_LSB = 50;
  localparam int TAG_VALID = 60;
  localparam int TAG_KIND = 61;
  localparam int TAG_PASS_LSB = 62;
  localparam int TAG_ZONE_LSB = 64;
  localparam int TAG_ROW_FIRST = 66;
  localparam int TAG_BAND_LAST = 67;
  localparam int TAG_BAND_FIRST = 68;
  localparam int TAG_PASS_FIRST = 69;
  localparam int TAG_FRAME_FIRST = 70;
  localparam int TAG_TILE_ROW_FIRST = 71;

  // Kernel beat fields, inside a column with TAG_KIND = 1
  localparam int KBEAT_ADDR_LSB = 50;
  localparam int KBEAT_INDEX_LSB = 56;

  // Cost beat (64 bits)
  localparam int COST_BITS = 64;
  localparam int COST_VALUE_BITS = 27;
  localparam int COST_RADIUS_LSB = 27;
  localparam int COST_PASS_LSB = 29;
  localparam int COST_ZONE_LSB = 31;
  localparam int COST_WCOL_LSB = 33;
  localparam int COST_WROW_LSB = 37;
  localparam int COST_TILE_X_LSB = 41;
  localparam int COST_TILE_Y_LSB = 47;
  localparam int COST_FRAME_LSB = 52;
  localparam int FRAME_COUNT_BITS = 12;

  // Depth word (32 bits)
  localparam int DEPTH_BITS = 32;
  localparam int DEPTH_CONF_LSB = 0;
  localparam int DEPTH_CAND_LSB = 16;
  localparam int DEPTH_WCOL_LSB = 20;
  localparam int DEPTH_WROW_LSB = 24;
  localparam int DEPTH_LEFT_USED = 28;
  localparam int DEPTH_UPPER_USED = 29;
  localparam int DEPTH_FRAME_FIRST = 30;
  localparam int DEPTH_LOW_CONF = 31;

  // Depth output buffer
  localparam int DEPTH_BUFFER_WORDS = 32;

  // Scan chains
  localparam int SLICE_CHAINS = 2;
  localparam int SELECTOR_CHAINS = 2;
  localparam int TOP_CORE_CHAINS = 2;
  localparam int TOP_FAB_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * SLICE_CHAINS + SELECTOR_CHAINS + TOP_CORE_CHAINS + TOP_FAB_CHAINS;

endpackage
