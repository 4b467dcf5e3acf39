// Register loaded through its own clock gate
module dfd_gated_register #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             enable,
    input  logic             scan_en,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  dfd_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (enable),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
