// Bus station: one pipeline register placed on a long route
module dfd_station #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
