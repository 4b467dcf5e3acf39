// One radius group: least and runner-up cost over the four focus positions
//
// Every focus pair is compared straight from the cost memories' read data, and the next
// stage picks the least and runner-up by rank. The penalties are the same for every member
// of a group, so they are added only afterwards.
module dfd_selector_group
  import dfd_pkg::*;
(
    input  logic                    core_clk,
    input  logic [PASSES-1:0][15:0] focus_costs,
    output logic [15:0]             least,
    output logic [1:0]              least_focus,
    output logic [15:0]             runner_up
);

  localparam int PAIRS = PASSES * (PASSES - 1) / 2;

  logic [PASSES-1:0][15:0]         costs;
  logic [PAIRS-1:0]                high_less;
  logic [PAIRS-1:0]                high_equal;
  logic [PAIRS-1:0]                low_not_greater;
  logic [PAIRS-1:0]                lower_wins;
  logic [PASSES-1:0][PASSES-1:0]   beats;
  logic [PASSES-1:0]               first;
  logic [PASSES-1:0]               second;
  logic [15:0]                     first_cost;
  logic [1:0]                      first_focus;
  logic [15:0]                     second_cost;

  // Pairwise order, lower focus first on a tie
  // The memories' read data arrive late in the clock, so each comparison is registered
  // as two byte halves and joined in the next stage.
  always_ff @(posedge core_clk) begin
    automatic int pair = 0;

    costs <= focus_costs;
    for (int lower = 0; lower < PASSES; lower++) begin
      for (int upper = lower + 1; upper < PASSES; upper++) begin
        high_less[pair] <= (focus_costs[lower][15:8] < focus_costs[upper][15:8]);
        high_equal[pair] <= (focus_costs[lower][15:8] == focus_costs[upper][15:8]);
        low_not_greater[pair] <= (focus_costs[lower][7:0] <= focus_costs[upper][7:0]);
        pair++;
      end
    end
  end

  assign lower_wins = high_less | (high_equal & low_not_greater);

  // Rank of each focus position
  always_comb begin
    automatic int pair = 0;

    beats = '0;
    for (int lower = 0; lower < PASSES; lower++) begin
      for (int upper = lower + 1; upper < PASSES; upper++) begin
        beats[lower][upper] = lower_wins[pair];
        beats[upper][lower] = !lower_wins[pair];
        pair++;
      end
    end
    for (int focus = 0; focus < PASSES; focus++) begin
      automatic int beaten_by = 0;
      for (int other = 0; other < PASSES; other++) begin
        beaten_by += int'(beats[other][focus]);
      end
      first[focus] = (beaten_by == 0);
      second[focus] = (beaten_by == 1);
    end
  end

  always_comb begin
    first_cost = '0;
    first_focus = '0;
    second_cost = '0;
    for (int focus = 0; focus < PASSES; focus++) begin
      first_cost |= first[focus] ? costs[focus] : '0;
      first_focus |= first[focus] ? 2'(focus) : '0;
      second_cost |= second[focus] ? costs[focus] : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    least <= first_cost;
    least_focus <= first_focus;
    runner_up <= second_cost;
  end

endmodule
