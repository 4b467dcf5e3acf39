// Control: AHB registers, the crossings between fab_clk and core_clk, and the core's status
//
// Software requests travel to the core by one toggle handshake and the core's status returns
// by another. Each domain takes the other's reset through a synchronizer and holds its end of
// both handshakes in reset while either reset is active, so a request in flight is dropped
// cleanly from whichever side is reset.
module dfd_control
  import dfd_pkg::*;
(
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   fab_clk,
    input  logic                   ahb_hresetn,
    input  logic                   test_mode,
    input  logic                   scan_en,

    input  logic                   ahb_hsel,
    input  logic [11:0]            ahb_haddr,
    input  logic [1:0]             ahb_htrans,
    input  logic                   ahb_hwrite,
    input  logic [2:0]             ahb_hsize,
    input  logic [31:0]            ahb_hwdata,
    input  logic                   ahb_hready,
    output logic                   ahb_hreadyout,
    output logic [31:0]            ahb_hrdata,
    output logic                   ahb_hresp,

    output logic                   cmd_valid,
    output logic [1:0]             cmd_kind,
    output logic [5:0]             cmd_kernel_addr,
    output logic [KERNEL_BITS-1:0] cmd_kernel_data,
    input  logic                   cmd_done,
    output logic                   fab_reset,

    output logic [11:0]            cfg_ox,
    output logic [11:0]            cfg_oy,
    output logic [23:0]            cfg_zone0,
    output logic [23:0]            cfg_zone1,
    output logic [23:0]            cfg_zone2,
    output logic [7:0]             cfg_weight,
    output logic [11:0]            cfg_conf_threshold,

    input  logic                   stat_running,
    input  logic                   stat_busy,
    input  logic                   stat_frame_error,
    input  logic                   stat_tag_error,
    input  logic                   tile_sent
);

  localparam logic [1:0] COMMAND_ENABLE = 2'd0;
  localparam int STATUS_BITS = 20;

  logic                   fab_rst_n;
  logic                   fab_reset_core_n;
  logic                   core_reset_fab_n;
  logic                   core_handshake_rst_n;
  logic                   fab_handshake_rst_n;
  logic                   request_toggle;
  logic [1:0]             request_kind;
  logic                   acknowledge_toggle;
  logic [11:0]            centre_x;
  logic [11:0]            centre_y;
  logic [23:0]            zone0;
  logic [23:0]            zone1;
  logic [23:0]            zone2;
  logic [7:0]             weight;
  logic [11:0]            conf_threshold;
  logic                   tag_error;
  logic [15:0]            tile_count;
  logic [STATUS_BITS-1:0] core_status;
  logic [STATUS_BITS-1:0] fab_status;

  // Fabric reset pin register
  always_ff @(posedge fab_clk) begin
    fab_rst_n <= ahb_hresetn;
  end

  // Each reset into the other domain
  dfd_reset_sync u_fab_reset_sync (
      .clk        (core_clk),
      .reset_in_n (fab_rst_n),
      .test_mode  (test_mode),
      .reset_out_n(fab_reset_core_n)
  );

  dfd_reset_sync u_core_reset_sync (
      .clk        (fab_clk),
      .reset_in_n (core_rst_n),
      .test_mode  (test_mode),
      .reset_out_n(core_reset_fab_n)
  );

  assign fab_reset = !fab_reset_core_n;
  assign core_handshake_rst_n = core_rst_n & fab_reset_core_n;
  assign fab_handshake_rst_n = fab_rst_n & core_reset_fab_n;

  // Register block
  dfd_ahb_regs u_ahb_regs (
      .fab_clk           (fab_clk),
      .fab_rst_n         (fab_rst_n),
      .core_reset        (!core_reset_fab_n),
      .scan_en           (scan_en),
      .ahb_hsel          (ahb_hsel),
      .ahb_haddr         (ahb_haddr),
      .ahb_htrans        (ahb_htrans),
      .ahb_hwrite        (ahb_hwrite),
      .ahb_hsize         (ahb_hsize),
      .ahb_hwdata        (ahb_hwdata),
      .ahb_hready        (ahb_hready),
      .ahb_hreadyout     (ahb_hreadyout),
      .ahb_hrdata        (ahb_hrdata),
      .ahb_hresp         (ahb_hresp),
      .request_toggle    (request_toggle),
      .request_kind      (request_kind),
      .acknowledge_toggle(acknowledge_toggle),
      .centre_x          (centre_x),
      .centre_y          (centre_y),
      .zone0             (zone0),
      .zone1             (zone1),
      .zone2             (zone2),
      .weight            (weight),
      .conf_threshold    (conf_threshold),
      .kernel_staging    (cmd_kernel_data),
      .kernel_address    (cmd_kernel_addr),
      .core_running      (fab_status[0]),
      .core_busy         (fab_status[1]),
      .core_frame_error  (fab_status[2]),
      .core_tag_error    (fab_status[3]),
      .core_tile_count   (fab_status[19:4])
  );

  // Requests into the core
  dfd_request_sync u_request_sync (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .fab_reset         (fab_reset),
      .scan_en           (scan_en),
      .core_busy         (stat_busy),
      .request_toggle    (request_toggle),
      .request_kind      (request_kind),
      .centre_x          (centre_x),
      .centre_y          (centre_y),
      .zone0             (zone0),
      .zone1             (zone1),
      .zone2             (zone2),
      .weight            (weight),
      .conf_threshold    (conf_threshold),
      .acknowledge_toggle(acknowledge_toggle),
      .cmd_valid         (cmd_valid),
      .cmd_kind          (cmd_kind),
      .cmd_done          (cmd_done),
      .cfg_ox            (cfg_ox),
      .cfg_oy            (cfg_oy),
      .cfg_zone0         (cfg_zone0),
      .cfg_zone1         (cfg_zone1),
      .cfg_zone2         (cfg_zone2),
      .cfg_weight        (cfg_weight),
      .cfg_conf_threshold(cfg_conf_threshold)
  );

  // Core status
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_error <= 1'b0;
      tile_count <= '0;
    end else if (cmd_valid & (cmd_kind == COMMAND_ENABLE)) begin
      tag_error <= 1'b0;
      tile_count <= '0;
    end else begin
      if (stat_tag_error) begin
        tag_error <= 1'b1;
      end
      if (tile_sent) begin
        tile_count <= tile_count + 16'd1;
      end
    end
  end

  assign core_status = {tile_count, tag_error, stat_frame_error, stat_busy, stat_running};

  dfd_status_sync #(
      .WIDTH(STATUS_BITS)
  ) u_status_sync (
      .core_clk   (core_clk),
      .core_rst_n (core_handshake_rst_n),
      .core_status(core_status),
      .fab_clk    (fab_clk),
      .fab_rst_n  (fab_handshake_rst_n),
      .fab_status (fab_status)
  );

endmodule
