// Selector partition: penalised minimum over sixteen candidates
//
// The four slice costs of a window are checked, saturated and kept in one cost memory
// a pass. In pass 3 the stored and live costs form the sixteen candidates, and each
// radius group is reduced to its least and runner-up costs. The left neighbour is decided
// only one window earlier, so the penalised winner is worked out for each of its four
// radii and for no left term, and the previous result picks one of the five.
module dfd_selector
  import dfd_pkg::*;
(
    input  logic                       core_clk,
    input  logic                       core_rst_n,
    input  logic                       cost0_valid,
    input  logic [COST_BITS-1:0]       cost0_data,
    input  logic                       cost1_valid,
    input  logic [COST_BITS-1:0]       cost1_data,
    input  logic                       cost2_valid,
    input  logic [COST_BITS-1:0]       cost2_data,
    input  logic                       cost3_valid,
    input  logic [COST_BITS-1:0]       cost3_data,
    input  logic [7:0]                 cfg_weight,
    input  logic [11:0]                cfg_conf_threshold,
    output logic                       res_valid,
    output logic [DEPTH_BITS-1:0]      res_data,
    output logic                       res_last,
    output logic                       stat_tag_error,
    input  logic                       scan_en,
    input  logic [SELECTOR_CHAINS-1:0] scan_in,
    output logic [SELECTOR_CHAINS-1:0] scan_out
);

  localparam int RADII = CANDIDATES / PASSES;
  localparam int TOTAL_BITS = 17;
  localparam int CASES = RADII + 1;

  // Register stages from the window registers to the case results, and from the
  // neighbour lookup to the case results
  localparam int WINDOW_STAGES = 9;
  localparam int NEIGHBOUR_STAGES = 7;

  typedef struct packed {
    logic [3:0] wcol;
    logic [3:0] wrow;
    logic [8:0] entry;
    logic       frame_first;
  } window_tag_t;

  typedef struct packed {
    logic       upper_use;
    logic [1:0] column_radius;
    logic       column_use;
  } neighbour_tag_t;

  logic                                  window_valid;
  logic [1:0]                            window_pass;
  logic [3:0]                            window_wcol;
  logic [3:0]                            window_wrow;
  logic [7:0]                            window_index;
  logic [8:0]                            window_entry;
  logic                                  window_left_edge;
  logic                                  window_top_edge;
  logic                                  window_frame_first;
  logic [RADII-1:0][15:0]                window_costs;
  logic                                  decide_valid;

  logic [CANDIDATES-1:0][15:0]           candidate_costs;
  logic [1:0]                            upper_radius;
  logic                                  upper_use;
  logic [1:0]                            column_radius;
  logic                                  column_use;

  logic [7:0]                            weight;
  logic [11:0]                           conf_threshold;
  logic [9:0]                            weight_triple;
  logic [10:0]                           weight_quintuple;
  logic [6:0][10:0]                      weight_multiples;

  logic [RADII-1:0][15:0]                group_least;
  logic [RADII-1:0][1:0]                 group_focus;
  logic [RADII-1:0][15:0]                group_runner_up;

  logic [CASES-1:0][3:0]                 case_candidate;
  logic [CASES-1:0][15:0]                case_confidence;
  logic [CASES-1:0]                      case_low_confidence;

  logic [WINDOW_STAGES-1:0]              valid_pipe;
  window_tag_t                           window_tag_pipe [WINDOW_STAGES];
  neighbour_tag_t                        neighbour_tag_pipe [NEIGHBOUR_STAGES];
  logic [8:0]                            res_entry;

  assign scan_out = '0;

  // Input and tag check
  dfd_selector_input u_input (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .beat_valid        ({cost3_valid, cost2_valid, cost1_valid, cost0_valid}),
      .beat_data         ({cost3_data, cost2_data, cost1_data, cost0_data}),
      .window_valid      (window_valid),
      .window_pass       (window_pass),
      .window_wcol       (window_wcol),
      .window_wrow       (window_wrow),
      .window_index      (window_index),
      .window_entry      (window_entry),
      .window_left_edge  (window_left_edge),
      .window_top_edge   (window_top_edge),
      .window_frame_first(window_frame_first),
      .window_costs      (window_costs),
      .tag_error         (stat_tag_error)
  );

  assign decide_valid = window_valid && (window_pass == 2'(PASSES - 1));

  // Cost memories
  dfd_selector_cost_store u_cost_store (
      .core_clk       (core_clk),
      .window_valid   (window_valid),
      .window_pass    (window_pass),
      .window_index   (window_index),
      .window_costs   (window_costs),
      .candidate_costs(candidate_costs)
  );

  // Neighbour context
  dfd_selector_context u_context (
      .core_clk             (core_clk),
      .core_rst_n           (core_rst_n),
      .scan_en              (scan_en),
      .cfg_conf_threshold   (conf_threshold),
      .lookup_valid         (decide_valid),
      .lookup_wcol          (window_wcol),
      .lookup_wrow          (window_wrow),
      .lookup_entry         (window_entry),
      .lookup_left_edge     (window_left_edge),
      .lookup_top_edge      (window_top_edge),
      .upper_radius         (upper_radius),
      .upper_use            (upper_use),
      .left_radius          (column_radius),
      .left_use             (column_use),
      .result_valid         (res_valid),
      .result_confidence    (res_data[DEPTH_CONF_LSB +: 16]),
      .result_candidate     (res_data[DEPTH_CAND_LSB +: 4]),
      .result_low_confidence(res_data[DEPTH_LOW_CONF]),
      .result_wcol          (res_data[DEPTH_WCOL_LSB +: 4]),
      .result_wrow          (res_data[DEPTH_WROW_LSB +: 4]),
      .result_entry         (res_entry)
  );

  // Settings and penalty steps
  // The settings are static while the engine runs, but they reach the partition late in
  // the clock, so they are registered before any logic uses them.
  always_ff @(posedge core_clk) begin
    weight <= cfg_weight;
    conf_threshold <= cfg_conf_threshold;
    weight_triple <= 10'(weight) + {1'b0, weight, 1'b0};
    weight_quintuple <= 11'(weight) + {1'b0, weight, 2'b0};
  end

  assign weight_multiples[0] = '0;
  assign weight_multiples[1] = 11'(weight);
  assign weight_multiples[2] = 11'({weight, 1'b0});
  assign weight_multiples[3] = 11'(weight_triple);
  assign weight_multiples[4] = {1'b0, weight, 2'b0};
  assign weight_multiples[5] = weight_quintuple;
  assign weight_multiples[6] = {weight_triple, 1'b0};

  // Radius groups
  for (genvar radius = 0; radius < RADII; radius++) begin : g_group
    logic [PASSES-1:0][15:0] focus_costs;

    for (genvar focus = 0; focus < PASSES; focus++) begin : g_focus
      assign focus_costs[focus] = candidate_costs[RADII*focus+radius];
    end

    dfd_selector_group u_group (
        .core_clk   (core_clk),
        .focus_costs(focus_costs),
        .least      (group_least[radius]),
        .least_focus(group_focus[radius]),
        .runner_up  (group_runner_up[radius])
    );
  end

  // One case for each left radius, and the last one without a left term
  for (genvar index = 0; index < CASES; index++) begin : g_case
    dfd_selector_case #(
        .LEFT_USED  (index < RADII),
        .LEFT_RADIUS(index % RADII),
        .RADII      (RADII),
        .TOTAL_BITS (TOTAL_BITS)
    ) u_case (
        .core_clk           (core_clk),
        .upper_radius       (upper_radius),
        .upper_use          (upper_use),
        .group_least        (group_least),
        .group_focus        (group_focus),
        .group_runner_up    (group_runner_up),
        .weight_multiples   (weight_multiples),
        .cfg_conf_threshold (conf_threshold),
        .candidate          (case_candidate[index]),
        .confidence         (case_confidence[index]),
        .low_confidence     (case_low_confidence[index])
    );
  end

  // Window tags alongside the datapath
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[WINDOW_STAGES-2:0], decide_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    window_tag_pipe[0] <= '{wcol: window_wcol, wrow: window_wrow, entry: window_entry, frame_first: window_frame_first};
    for (int stage = 1; stage < WINDOW_STAGES; stage++) begin
      window_tag_pipe[stage] <= window_tag_pipe[stage-1];
    end
  end

  always_ff @(posedge core_clk) begin
    neighbour_tag_pipe[0] <= '{upper_use: upper_use, column_radius: column_radius, column_use: column_use};
    for (int stage = 1; stage < NEIGHBOUR_STAGES; stage++) begin
      neighbour_tag_pipe[stage] <= neighbour_tag_pipe[stage-1];
    end
  end

  // Decision and result
  dfd_selector_decision #(
      .CASES(CASES)
  ) u_decision (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
      .window_valid       (valid_pipe[WINDOW_STAGES-1]),
      .window_wcol        (window_tag_pipe[WINDOW_STAGES-1].wcol),
      .window_wrow        (window_tag_pipe[WINDOW_STAGES-1].wrow),
      .window_entry       (window_tag_pipe[WINDOW_STAGES-1].entry),
      .window_frame_first (window_tag_pipe[WINDOW_STAGES-1].frame_first),
      .upper_use          (neighbour_tag_pipe[NEIGHBOUR_STAGES-1].upper_use),
      .column_radius      (neighbour_tag_pipe[NEIGHBOUR_STAGES-1].column_radius),
      .column_use         (neighbour_tag_pipe[NEIGHBOUR_STAGES-1].column_use),
      .case_candidate     (case_candidate),
      .case_confidence    (case_confidence),
      .case_low_confidence(case_low_confidence),
      .res_valid          (res_valid),
      .res_data           (res_data),
      .res_last           (res_last),
      .res_entry          (res_entry)
  );

endmodule
