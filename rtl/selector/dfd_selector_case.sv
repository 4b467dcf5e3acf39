// Winner and confidence of a window for one assumed left neighbour
//
// Both neighbour terms are the same for every candidate of a radius group, so they are
// summed into one penalty a group (a multiple of the weight from 0 to 6) and added to the
// group's least and runner-up costs.
// The four groups are then merged in two levels, each compared in one stage and picked
// in the next.
module dfd_selector_case
  import dfd_pkg::*;
#(
    parameter bit LEFT_USED = 1'b1,
    parameter int LEFT_RADIUS = 0,
    parameter int RADII = CANDIDATES / PASSES,
    parameter int TOTAL_BITS = 17
) (
    input  logic                        core_clk,
    input  logic [1:0]                  upper_radius,
    input  logic                        upper_use,
    input  logic [RADII-1:0][15:0]      group_least,
    input  logic [RADII-1:0][1:0]       group_focus,
    input  logic [RADII-1:0][15:0]      group_runner_up,
    input  logic [6:0][10:0]            weight_multiples,
    input  logic [11:0]                 cfg_conf_threshold,
    output logic [3:0]                  candidate,
    output logic [15:0]                 confidence,
    output logic                        low_confidence
);

  localparam int PAIRS = RADII / 2;

  logic [RADII-1:0][2:0]            multiple;
  logic [RADII-1:0][10:0]           penalty;
  logic [RADII-1:0][TOTAL_BITS-1:0] least;
  logic [RADII-1:0][1:0]            focus;
  logic [RADII-1:0][TOTAL_BITS-1:0] runner_up;
  logic [RADII-1:0][TOTAL_BITS-1:0] least_q;
  logic [RADII-1:0][1:0]            focus_q;
  logic [RADII-1:0][TOTAL_BITS-1:0] runner_up_q;
  logic [PAIRS-1:0]                 pair_take_b;
  logic [PAIRS-1:0]                 pair_b_under;
  logic [PAIRS-1:0]                 pair_a_under;
  logic [PAIRS-1:0]                 pair_take_b_q;
  logic [PAIRS-1:0]                 pair_b_under_q;
  logic [PAIRS-1:0]                 pair_a_under_q;
  logic [PAIRS-1:0][TOTAL_BITS-1:0] pair_least;
  logic [PAIRS-1:0][2:0]            pair_index;
  logic [PAIRS-1:0][TOTAL_BITS-1:0] pair_runner_up;
  logic [PAIRS-1:0][TOTAL_BITS-1:0] pair_least_q;
  logic [PAIRS-1:0][2:0]            pair_index_q;
  logic [PAIRS-1:0][TOTAL_BITS-1:0] pair_runner_up_q;
  logic                             take_b;
  logic                             b_under;
  logic                             a_under;
  logic                             take_b_q;
  logic                             b_under_q;
  logic                             a_under_q;
  logic [TOTAL_BITS-1:0]            window_least;
  logic [3:0]                       window_index;
  logic [TOTAL_BITS-1:0]            window_runner_up;
  logic [TOTAL_BITS-1:0]            window_least_q;
  logic [3:0]                       window_index_q;
  logic [TOTAL_BITS-1:0]            window_runner_up_q;
  logic [TOTAL_BITS-1:0]            margin;
  logic [TOTAL_BITS-1:0]            margin_q;
  logic [3:0]                       candidate_q;

  // Group penalties
  for (genvar radius = 0; radius < RADII; radius++) begin : g_penalty
    localparam int DISTANCE = (radius > LEFT_RADIUS) ? radius - LEFT_RADIUS : LEFT_RADIUS - radius;

    localparam int LEFT_MULTIPLE = LEFT_USED ? DISTANCE : 0;

    logic [2:0] upper_offset;
    logic [1:0] upper_distance;

    assign upper_offset = {1'b0, upper_radius} - 3'(radius);
    assign upper_distance = upper_offset[2] ? 2'(-upper_offset) : upper_offset[1:0];
    assign multiple[radius] = (upper_use ? 3'(upper_distance) : 3'd0) + 3'(LEFT_MULTIPLE);
  end

  always_ff @(posedge core_clk) begin
    for (int radius = 0; radius < RADII; radius++) begin
      penalty[radius] <= weight_multiples[multiple[radius]];
    end
  end

  // Penalised totals
  always_ff @(posedge core_clk) begin
    for (int radius = 0; radius < RADII; radius++) begin
      least[radius] <= TOTAL_BITS'(group_least[radius]) + TOTAL_BITS'(penalty[radius]);
      focus[radius] <= group_focus[radius];
      runner_up[radius] <= TOTAL_BITS'(group_runner_up[radius]) + TOTAL_BITS'(penalty[radius]);
    end
  end

  // Radius pairs (0, 1) and (2, 3)
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    dfd_selector_order #(
        .TOTAL_BITS(TOTAL_BITS),
        .INDEX_BITS(3)
    ) u_order (
        .a_least            (least[2*pair]),
        .a_index            ({focus[2*pair], 1'b0}),
        .a_runner_up        (runner_up[2*pair]),
        .b_least            (least[2*pair+1]),
        .b_index            ({focus[2*pair+1], 1'b1}),
        .b_runner_up        (runner_up[2*pair+1]),
        .take_b             (pair_take_b[pair]),
        .b_under_a_runner_up(pair_b_under[pair]),
        .a_under_b_runner_up(pair_a_under[pair])
    );

    dfd_selector_pick #(
        .TOTAL_BITS(TOTAL_BITS),
        .INDEX_BITS(3)
    ) u_pick (
        .a_least            (least_q[2*pair]),
        .a_index            ({focus_q[2*pair], 1'b0}),
        .a_runner_up        (runner_up_q[2*pair]),
        .b_least            (least_q[2*pair+1]),
        .b_index            ({focus_q[2*pair+1], 1'b1}),
        .b_runner_up        (runner_up_q[2*pair+1]),
        .take_b             (pair_take_b_q[pair]),
        .b_under_a_runner_up(pair_b_under_q[pair]),
        .a_under_b_runner_up(pair_a_under_q[pair]),
        .least              (pair_least[pair]),
        .index              (pair_index[pair]),
        .runner_up          (pair_runner_up[pair])
    );
  end

  always_ff @(posedge core_clk) begin
    least_q <= least;
    focus_q <= focus;
    runner_up_q <= runner_up;
    pair_take_b_q <= pair_take_b;
    pair_b_under_q <= pair_b_under;
    pair_a_under_q <= pair_a_under;
  end

  // Window winner
  dfd_selector_order #(
      .TOTAL_BITS(TOTAL_BITS),
      .INDEX_BITS(4)
  ) u_order (
      .a_least            (pair_least[0]),
      .a_index            ({pair_index[0][2:1], 1'b0, pair_index[0][0]}),
      .a_runner_up        (pair_runner_up[0]),
      .b_least            (pair_least[1]),
      .b_index            ({pair_index[1][2:1], 1'b1, pair_index[1][0]}),
      .b_runner_up        (pair_runner_up[1]),
      .take_b             (take_b),
      .b_under_a_runner_up(b_under),
      .a_under_b_runner_up(a_under)
  );

  always_ff @(posedge core_clk) begin
    pair_least_q <= pair_least;
    pair_index_q <= pair_index;
    pair_runner_up_q <= pair_runner_up;
    take_b_q <= take_b;
    b_under_q <= b_under;
    a_under_q <= a_under;
  end

  dfd_selector_pick #(
      .TOTAL_BITS(TOTAL_BITS),
      .INDEX_BITS(4)
  ) u_pick (
      .a_least            (pair_least_q[0]),
      .a_index            ({pair_index_q[0][2:1], 1'b0, pair_index_q[0][0]}),
      .a_runner_up        (pair_runner_up_q[0]),
      .b_least            (pair_least_q[1]),
      .b_index            ({pair_index_q[1][2:1], 1'b1, pair_index_q[1][0]}),
      .b_runner_up        (pair_runner_up_q[1]),
      .take_b             (take_b_q),
      .b_under_a_runner_up(b_under_q),
      .a_under_b_runner_up(a_under_q),
      .least              (window_least),
      .index              (window_index),
      .runner_up          (window_runner_up)
  );

  always_ff @(posedge core_clk) begin
    window_least_q <= window_least;
    window_index_q <= window_index;
    window_runner_up_q <= window_runner_up;
  end

  // Confidence
  assign margin = window_runner_up_q - window_least_q;

  always_ff @(posedge core_clk) begin
    margin_q <= margin;
    candidate_q <= window_index_q;
  end

  always_ff @(posedge core_clk) begin
    candidate <= candidate_q;
    confidence <= (|margin_q[TOTAL_BITS-1:16]) ? 16'hFFFF : margin_q[15:0];
    low_confidence <= (margin_q < TOTAL_BITS'(cfg_conf_threshold));
  end

endmodule
