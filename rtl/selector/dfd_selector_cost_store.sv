// Cost memories of passes 0 to 2, read back with the live costs in pass 3
module dfd_selector_cost_store
  import dfd_pkg::*;
(
    input  logic                          core_clk,
    input  logic                          window_valid,
    input  logic [1:0]                    window_pass,
    input  logic [7:0]                    window_index,
    input  logic [63:0]                   window_costs,
    output logic [CANDIDATES-1:0][15:0]   candidate_costs
);

  localparam int STORED_PASSES = PASSES - 1;

  logic [STORED_PASSES-1:0][63:0] stored_costs;
  logic [63:0]                    live_costs;

  // One memory a pass
  for (genvar pass = 0; pass < STORED_PASSES; pass++) begin : g_pass
    logic enable;
    logic write;

    assign write = (window_pass == 2'(pass));
    assign enable = window_valid && (write || (window_pass == 2'(STORED_PASSES)));

    dfd_sram_256x64 u_memory (
        .clk       (core_clk),
        .enable    (enable),
        .write     (write),
        .address   (window_index),
        .write_data(window_costs),
        .read_data (stored_costs[pass])
    );
  end

  // Live pass alongside the read data
  always_ff @(posedge core_clk) begin
    live_costs <= window_costs;
  end

  assign candidate_costs = {live_costs, stored_costs};

endmodule
