// Window accumulators and cost beats
//
// The four D values of a window in one row are summed, and one clock after the window's last
// pixel the row sum is added to the window's accumulator (or to zero in the first row of a
// band). In the band's last row that total is the window's cost, and its beat is sent with the
// pass, zone, window row and tile tracked here from each pass's first column.
module dfd_slice_window
  import dfd_pkg::*;
#(
    localparam int MAGNITUDE_BITS = 23,
    localparam int WCOL_BITS = COST_WROW_LSB - COST_WCOL_LSB
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       scan_en,
    input  logic [1:0]                 slice_id,

    input  logic                       result_valid,
    input  logic [MAGNITUDE_BITS-1:0]  result_magnitude,
    input  logic                       result_negative,
    input  logic                       pixel_output,
    input  logic [WCOL_BITS-1:0]       window_column,
    input  logic                       window_first,
    input  logic                       window_last,
    input  logic                       band_first,
    input  logic                       band_last,
    input  logic                       pass_first,
    input  logic                       frame_first,
    input  logic                       tile_row_first,
    input  logic [1:0]                 pass,
    input  logic [1:0]                 zone,

    output logic                       cost_valid,
    output logic [COST_BITS-1:0]       cost_data
);

  localparam int WROW_BITS = COST_TILE_X_LSB - COST_WROW_LSB;
  localparam int TILE_X_BITS = COST_TILE_Y_LSB - COST_TILE_X_LSB;
  localparam int TILE_Y_BITS = COST_FRAME_LSB - COST_TILE_Y_LSB;
  localparam int ROW_SUM_BITS = MAGNITUDE_BITS + 2;

  logic pixel_valid;

  assign pixel_valid = result_valid && pixel_output;

  // Window row sum. Adding the sign bit turns the one's complement magnitude into D.
  logic [ROW_SUM_BITS-1:0] row_sum;
  logic [ROW_SUM_BITS-1:0] row_base;

  assign row_base = window_first ? '0 : row_sum;

  always_ff @(posedge clk) begin
    if (pixel_valid) begin
      row_sum <= row_base + ROW_SUM_BITS'(result_magnitude) + ROW_SUM_BITS'(result_negative);
    end
  end

  // Window completion, one clock after its last pixel in the row
  logic [COST_VALUE_BITS-1:0] accumulators [WINDOWS_PER_ROW];
  logic [COST_VALUE_BITS-1:0] stored;
  logic [WCOL_BITS-1:0] done_column;
  logic done;
  logic done_band_first;
  logic done_band_last;
  logic beat;
  logic [COST_VALUE_BITS-1:0] total;

  always_ff @(posedge clk) begin
    if (pixel_valid && window_last) begin
      stored <= accumulators[window_column];
      done_column <= window_column;
      done_band_first <= band_first;
      done_band_last <= band_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pixel_valid && window_last;
    end
  end

  assign total = (done_band_first ? '0 : stored) + COST_VALUE_BITS'(row_sum);
  assign beat = done && done_band_last;

  for (genvar column = 0; column < WINDOWS_PER_ROW; column++) begin : g_window
    logic window_clk;
    logic [COST_VALUE_BITS-1:0] value;

    dfd_clock_gate u_gate (
        .clk      (clk),
        .enable   (done && done_column == WCOL_BITS'(column)),
        .scan_en  (scan_en),
        .gated_clk(window_clk)
    );

    always_ff @(posedge window_clk) begin
      value <= total;
    end

    assign accumulators[column] = value;
  end

  // Pass, zone, window row and tile
  logic [1:0] beat_pass;
  logic [1:0] beat_zone;
  logic [WROW_BITS-1:0] window_row;
  logic [TILE_X_BITS-1:0] tile_x;
  logic [TILE_Y_BITS-1:0] tile_y;
  logic [FRAME_COUNT_BITS-1:0] frame;

  // The frame counter rests at all ones so that the first frame after reset is frame 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_pass <= '0;
      beat_zone <= '0;
      window_row <= '0;
      tile_x <= '0;
      tile_y <= '0;
      frame <= '1;
    end else if (result_valid && pass_first) begin
      beat_pass <= pass;
      beat_zone <= zone;
      window_row <= '0;

      if (pass == 2'd0) begin
        if (frame_first) begin
          tile_x <= '0;
          tile_y <= '0;
          frame <= frame + 1'b1;
        end else if (tile_row_first) begin
          tile_x <= '0;
          tile_y <= tile_y + 1'b1;
        end else begin
          tile_x <= tile_x + 1'b1;
        end
      end
    end else if (beat && done_column == WCOL_BITS'(WINDOWS_PER_ROW - 1)) begin
      window_row <= window_row + 1'b1;
    end
  end

  // Cost beat
  logic cost_clk;

  dfd_clock_gate u_cost_gate (
      .clk      (clk),
      .enable   (beat),
      .scan_en  (scan_en),
      .gated_clk(cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_data[0+:COST_VALUE_BITS] <= total;
    cost_data[COST_RADIUS_LSB+:2] <= slice_id;
    cost_data[COST_PASS_LSB+:2] <= beat_pass;
    cost_data[COST_ZONE_LSB+:2] <= beat_zone;
    cost_data[COST_WCOL_LSB+:WCOL_BITS] <= done_column;
    cost_data[COST_WROW_LSB+:WROW_BITS] <= window_row;
    cost_data[COST_TILE_X_LSB+:TILE_X_BITS] <= tile_x;
    cost_data[COST_TILE_Y_LSB+:TILE_Y_BITS] <= tile_y;
    cost_data[COST_FRAME_LSB+:FRAME_COUNT_BITS] <= frame;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= beat;
    end
  end

endmodule
