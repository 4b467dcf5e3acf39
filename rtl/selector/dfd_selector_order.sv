// Order of two candidate sets, each given by its least and runner-up totals
//
// Candidates are ordered by total, then by candidate number. The index holds the number
// as far as it is known, focus in its top bits, and every radius of set a must be below
// every radius of set b. The runner-up comparisons use totals alone, because the
// runner-up's number is never used.
module dfd_selector_order #(
    parameter int TOTAL_BITS = 17,
    parameter int INDEX_BITS = 3
) (
    input  logic [TOTAL_BITS-1:0] a_least,
    input  logic [INDEX_BITS-1:0] a_index,
    input  logic [TOTAL_BITS-1:0] a_runner_up,
    input  logic [TOTAL_BITS-1:0] b_least,
    input  logic [INDEX_BITS-1:0] b_index,
    input  logic [TOTAL_BITS-1:0] b_runner_up,
    output logic                  take_b,
    output logic                  b_under_a_runner_up,
    output logic                  a_under_b_runner_up
);

  assign take_b = {b_least, b_index} < {a_least, a_index};
  assign b_under_a_runner_up = b_least < a_runner_up;
  assign a_under_b_runner_up = a_least < b_runner_up;

endmodule
