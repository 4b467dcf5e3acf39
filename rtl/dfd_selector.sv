// Selector partition: penalised minimum over sixteen candidates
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

endmodule
