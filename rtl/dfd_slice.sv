// Slice partition: one candidate kernel a pass, 4x4 window costs
module dfd_slice
  import dfd_pkg::*;
(
    input  logic                       core_clk,
    input  logic                       core_rst_n,
    input  logic [1:0]                 slice_id,
    input  logic [COL_BITS-1:0]        col_data,
    output logic                       cost_valid,
    output logic [COST_BITS-1:0]       cost_data,
    input  logic                       scan_en,
    input  logic [SLICE_CHAINS-1:0]    scan_in,
    output logic [SLICE_CHAINS-1:0]    scan_out
);

endmodule
