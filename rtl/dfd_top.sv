// Depth-from-defocus engine top level
module dfd_top
  import dfd_pkg::*;
(
    input  logic                    core_clk,
    input  logic                    core_rst_n,
    input  logic                    fab_clk,
    input  logic                    ahb_hresetn,

    input  logic [63:0]             tile_tdata,
    input  logic                    tile_tvalid,
    input  logic                    tile_tlast,
    input  logic                    tile_tuser,
    output logic                    tile_tready,

    output logic [DEPTH_BITS-1:0]   depth_tdata,
    output logic                    depth_tvalid,
    output logic                    depth_tlast,
    input  logic                    depth_tready,

    input  logic                    ahb_hsel,
    input  logic [11:0]             ahb_haddr,
    input  logic [1:0]              ahb_htrans,
    input  logic                    ahb_hwrite,
    input  logic [2:0]              ahb_hsize,
    input  logic [31:0]             ahb_hwdata,
    input  logic                    ahb_hready,
    output logic                    ahb_hreadyout,
    output logic [31:0]             ahb_hrdata,
    output logic                    ahb_hresp,

    input  logic                    scan_en,
    input  logic                    test_mode,
    input  logic [SCAN_CHAINS-1:0]  scan_in,
    output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
