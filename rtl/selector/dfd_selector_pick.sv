// Least and runner-up of two candidate sets, from their registered order
module dfd_selector_pick #(
    parameter int TOTAL_BITS = 17,
    parameter int INDEX_BITS = 3
) (
    input  logic [TOTAL_BITS-1:0] a_least,
    input  logic [INDEX_BITS-1:0] a_index,
    input  logic [TOTAL_BITS-1:0] a_runner_up,
    input  logic [TOTAL_BITS-1:0] b_least,
    input  logic [INDEX_BITS-1:0] b_index,
    input  logic [TOTAL_BITS-1:0] b_runner_up,
    input  logic                  take_b,
    input  logic                  b_under_a_runner_up,
    input  logic                  a_under_b_runner_up,
    output logic [TOTAL_BITS-1:0] least,
    output logic [INDEX_BITS-1:0] index,
    output logic [TOTAL_BITS-1:0] runner_up
);

  always_comb begin
    if (take_b) begin
      least = b_least;
      index = b_index;
      runner_up = a_under_b_runner_up ? a_least : b_runner_up;
    end else begin
      least = a_least;
      index = a_index;
      runner_up = b_under_a_runner_up ? b_least : a_runner_up;
    end
  end

endmodule
