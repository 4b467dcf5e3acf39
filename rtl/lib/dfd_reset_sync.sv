// Reset synchronizer: assertion and release both take two clocks
//
// The kit's scan flops have no asynchronous reset, so the reset is sampled like
// any other input and both clocks must run while it is held. In test mode the
// pin drives the reset directly so that the tester controls it.
module dfd_reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
