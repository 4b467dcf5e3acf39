// Selector input registers, tag check and cost saturation
module dfd_selector_input
  import dfd_pkg::*;
#(
    parameter int RADII = CANDIDATES / PASSES
) (
    input  logic                               core_clk,
    input  logic                               core_rst_n,
    input  logic [RADII-1:0]                  beat_valid,
    input  logic [RADII-1:0][COST_BITS-1:0]   beat_data,
    output logic                               window_valid,
    output logic [1:0]                         window_pass,
    output logic [3:0]                         window_wcol,
    output logic [3:0]                         window_wrow,
    output logic [7:0]                         window_index,
    output logic [8:0]                         window_entry,
    output logic                               window_left_edge,
    output logic                               window_top_edge,
    output logic                               window_frame_first,
    output logic [RADII-1:0][15:0]            window_costs,
    output logic                               tag_error
);

  localparam int TAG_LSB = COST_PASS_LSB;

  logic [RADII-1:0]                beat_valid_q;
  logic [RADII-1:0][COST_BITS-1:0] beat_q;
  logic                             tags_differ;
  logic                             beats_disagree;
  logic [1:0]                       pass;
  logic [3:0]                       wcol;
  logic [3:0]                       wrow;
  logic [5:0]                       tile_x;
  logic [4:0]                       tile_y;
  logic [RADII-1:0][15:0]          saturated;

  // Input registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_q <= beat_data;
  end

  // Tag check
  always_comb begin
    tags_differ = 1'b0;
    for (int radius = 0; radius < RADII; radius++) begin
      if (beat_q[radius][COST_BITS-1:TAG_LSB] != beat_q[0][COST_BITS-1:TAG_LSB]) begin
        tags_differ = 1'b1;
      end
      if (beat_q[radius][COST_RADIUS_LSB +: 2] != 2'(radius)) begin
        tags_differ = 1'b1;
      end
    end
  end

  assign beats_disagree = (|beat_valid_q) & (~(&beat_valid_q) | tags_differ);

  // Window fields from beat 0
  assign pass = beat_q[0][COST_PASS_LSB +: 2];
  assign wcol = beat_q[0][COST_WCOL_LSB +: 4];
  assign wrow = beat_q[0][COST_WROW_LSB +: 4];
  assign tile_x = beat_q[0][COST_TILE_X_LSB +: 6];
  assign tile_y = beat_q[0][COST_TILE_Y_LSB +: 5];

  // Saturated costs
  always_comb begin
    for (int radius = 0; radius < RADII; radius++) begin
      if (|beat_q[radius][COST_VALUE_BITS-1:24]) begin
        saturated[radius] = 16'hFFFF;
      end else begin
        saturated[radius] = beat_q[radius][23:8];
      end
    end
  end

  // Window registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_valid <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      window_valid <= beat_valid_q[0];
      tag_error <= beats_disagree;
    end
  end

  always_ff @(posedge core_clk) begin
    window_pass <= pass;
    window_wcol <= wcol;
    window_wrow <= wrow;
    window_index <= 8'(wrow) * 8'(WINDOWS_PER_ROW) + 8'(wcol);
    window_entry <= 9'(tile_x) * 9'(WINDOWS_PER_ROW) + 9'(wcol);
    window_left_edge <= (tile_x == '0);
    window_top_edge <= (tile_y == '0);
    window_frame_first <= (tile_x == '0) && (tile_y == '0) && (wrow == '0) && (wcol == '0);
    window_costs <= saturated;
  end

endmodule
