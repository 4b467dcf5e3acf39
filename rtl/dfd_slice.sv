// Slice partition: one candidate kernel a pass, 4x4 window costs
//
// The broadcast column is registered on entry. Kernel beats go to the kernel store, and pixel
// columns are counted along their row and tagged with their window position before they enter
// the convolution, whose result is summed over the 4x4 windows into cost beats.
module dfd_slice
  import dfd_pkg::*;
(
    input  logic                       core_clk,
    input  logic                       core_rst_n,
    input  logic [1:0]                 slice_id,
    input  logic [COL_BITS-1:0]        col_data,
    output logic                       cost_valid,
    output logic [COST_BITS-1:0]       cost_data,
    input  logic                       scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [SLICE_CHAINS-1:0]    scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [SLICE_CHAINS-1:0]    scan_out
);

  localparam int KERNEL_SIZE = 5;
  localparam int X_BITS = $clog2(TILE_SIZE);
  localparam int WCOL_BITS = COST_WROW_LSB - COST_WCOL_LSB;
  localparam int MAGNITUDE_BITS = 23;

  typedef struct packed {
    logic                 pixel_output;
    logic [WCOL_BITS-1:0] window_column;
    logic                 window_first;
    logic                 window_last;
    logic                 band_first;
    logic                 band_last;
    logic                 pass_first;
    logic                 frame_first;
    logic                 tile_row_first;
    logic [1:0]           pass;
    logic [1:0]           zone;
  } column_tag_t;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Local reset and slice input register
  logic rst_n;
  logic [COL_BITS-1:0] column;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    column <= col_data;
    if (!rst_n) begin
      column[TAG_VALID] <= 1'b0;
    end
  end

  logic pixel_column;
  logic kernel_beat;

  assign pixel_column = column[TAG_VALID] && !column[TAG_KIND];
  assign kernel_beat = column[TAG_VALID] && column[TAG_KIND];

  // Column position in the row
  logic [X_BITS-1:0] x;
  logic [X_BITS-1:0] next_x;

  assign x = column[TAG_ROW_FIRST] ? '0 : next_x;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_x <= '0;
    end else if (pixel_column) begin
      next_x <= x + 1'b1;
    end
  end

  // Column tags
  column_tag_t column_tag;

  assign column_tag.pixel_output = x >= X_BITS'(4);
  assign column_tag.window_column = WCOL_BITS'(x[X_BITS-1:2] - 1'b1);
  assign column_tag.window_first = x[1:0] == 2'd0;
  assign column_tag.window_last = x[1:0] == 2'd3;
  assign column_tag.band_first = column[TAG_BAND_FIRST];
  assign column_tag.band_last = column[TAG_BAND_LAST];
  assign column_tag.pass_first = column[TAG_PASS_FIRST];
  assign column_tag.frame_first = column[TAG_FRAME_FIRST];
  assign column_tag.tile_row_first = column[TAG_TILE_ROW_FIRST];
  assign column_tag.pass = column[TAG_PASS_LSB+:2];
  assign column_tag.zone = column[TAG_ZONE_LSB+:2];

  // Kernel store
  logic [KERNEL_BITS-1:0] kernel;

  dfd_slice_kernel_store u_kernel_store (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .slice_id    (slice_id),
      .beat_valid  (kernel_beat),
      .beat_index  (column[KBEAT_INDEX_LSB+:2]),
      .beat_address(column[KBEAT_ADDR_LSB+:$clog2(KERNELS)]),
      .beat_data   (column[COL_LEFT_LSB+:KERNEL_BEAT_BITS]),
      .pass_start  (pixel_column && column[TAG_PASS_FIRST]),
      .pass        (column[TAG_PASS_LSB+:2]),
      .zone        (column[TAG_ZONE_LSB+:2]),
      .kernel      (kernel)
  );

  // Convolution
  logic result_valid;
  logic [MAGNITUDE_BITS-1:0] result_magnitude;
  logic result_negative;
  column_tag_t result_tag;

  dfd_slice_conv #(
      .TAG_BITS($bits(column_tag_t))
  ) u_conv (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .column_valid    (pixel_column),
      .column_left     (column[COL_LEFT_LSB+:KERNEL_SIZE*PIXEL_BITS]),
      .column_right    (column[COL_RIGHT_LSB+:PIXEL_BITS]),
      .column_tag      (column_tag),
      .kernel          (kernel),
      .result_valid    (result_valid),
      .result_magnitude(result_magnitude),
      .result_negative (result_negative),
      .result_tag      (result_tag)
  );

  // Window accumulation
  dfd_slice_window u_window (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .slice_id        (slice_id),
      .result_valid    (result_valid),
      .result_magnitude(result_magnitude),
      .result_negative (result_negative),
      .pixel_output    (result_tag.pixel_output),
      .window_column   (result_tag.window_column),
      .window_first    (result_tag.window_first),
      .window_last     (result_tag.window_last),
      .band_first      (result_tag.band_first),
      .band_last       (result_tag.band_last),
      .pass_first      (result_tag.pass_first),
      .frame_first     (result_tag.frame_first),
      .tile_row_first  (result_tag.tile_row_first),
      .pass            (result_tag.pass),
      .zone            (result_tag.zone),
      .cost_valid      (cost_valid),
      .cost_data       (cost_data)
  );

endmodule
