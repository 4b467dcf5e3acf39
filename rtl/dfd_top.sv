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

  localparam int COST_BEAT_BITS = COST_BITS + 1;
  localparam int RESULT_BITS = DEPTH_BITS + 2;

  logic                      core_sync_rst_n;
  logic                      partition_rst_n;
  logic                      west_rst_n;
  logic                      east_rst_n;
  logic                      selector_rst_n;

  logic                      cmd_valid;
  logic [1:0]                cmd_kind;
  logic [5:0]                cmd_kernel_addr;
  logic [KERNEL_BITS-1:0]    cmd_kernel_data;
  logic                      cmd_done;
  logic                      fab_reset;
  logic [11:0]               cfg_ox;
  logic [11:0]               cfg_oy;
  logic [23:0]               cfg_zone0;
  logic [23:0]               cfg_zone1;
  logic [23:0]               cfg_zone2;
  logic [7:0]                cfg_weight;
  logic [11:0]               cfg_conf_threshold;
  logic                      stat_running;
  logic                      stat_busy;
  logic                      stat_frame_error;
  logic                      stat_tag_error;

  logic [COL_BITS-1:0]       col_data;
  logic [COL_BITS-1:0]       col_west;
  logic [COL_BITS-1:0]       col_east;

  logic [3:0]                cost_valid;
  logic [COST_BITS-1:0]      cost_data [4];
  logic [COST_BEAT_BITS-1:0] cost_beat [4];

  logic                      res_valid;
  logic [DEPTH_BITS-1:0]     res_data;
  logic                      res_last;
  logic [RESULT_BITS-1:0]    result_middle;
  logic [RESULT_BITS-1:0]    result_arrive;

  logic                      word_sent;
  logic                      tile_sent;
  logic [1:0]                credit_middle;
  logic [1:0]                credit_arrive;

  // Core reset
  dfd_reset_sync u_core_reset_sync (
      .clk        (core_clk),
      .reset_in_n (core_rst_n),
      .test_mode  (test_mode),
      .reset_out_n(core_sync_rst_n)
  );

  // Partition reset, pipelined like the broadcast
  dfd_station #(
      .WIDTH(1)
  ) u_reset_launch (
      .clk     (core_clk),
      .data_in (core_sync_rst_n),
      .data_out(partition_rst_n)
  );

  dfd_station #(
      .WIDTH(1)
  ) u_reset_station_west (
      .clk     (core_clk),
      .data_in (partition_rst_n),
      .data_out(west_rst_n)
  );

  dfd_station #(
      .WIDTH(1)
  ) u_reset_station_east (
      .clk     (core_clk),
      .data_in (partition_rst_n),
      .data_out(east_rst_n)
  );

  dfd_station #(
      .WIDTH(1)
  ) u_reset_station_selector (
      .clk     (core_clk),
      .data_in (partition_rst_n),
      .data_out(selector_rst_n)
  );

  // Column source
  dfd_column_source u_column_source (
      .core_clk        (core_clk),
      .core_rst_n      (core_sync_rst_n),
      .pin_rst_n       (core_rst_n),
      .scan_en         (scan_en),
      .tile_tdata      (tile_tdata),
      .tile_tvalid     (tile_tvalid),
      .tile_tlast      (tile_tlast),
      .tile_tuser      (tile_tuser),
      .tile_tready     (tile_tready),
      .cmd_valid       (cmd_valid),
      .cmd_kind        (cmd_kind),
      .cmd_kernel_addr (cmd_kernel_addr),
      .cmd_kernel_data (cmd_kernel_data),
      .cmd_done        (cmd_done),
      .fab_reset       (fab_reset),
      .cfg_ox          (cfg_ox),
      .cfg_oy          (cfg_oy),
      .cfg_zone0       (cfg_zone0),
      .cfg_zone1       (cfg_zone1),
      .cfg_zone2       (cfg_zone2),
      .depth_word_sent (credit_arrive[0]),
      .col_data        (col_data),
      .stat_running    (stat_running),
      .stat_busy       (stat_busy),
      .stat_frame_error(stat_frame_error)
  );

  // Broadcast stations
  dfd_station #(
      .WIDTH(COL_BITS)
  ) u_broadcast_station_west (
      .clk     (core_clk),
      .data_in (col_data),
      .data_out(col_west)
  );

  dfd_station #(
      .WIDTH(COL_BITS)
  ) u_broadcast_station_east (
      .clk     (core_clk),
      .data_in (col_data),
      .data_out(col_east)
  );

  // Slices
  dfd_slice u_slice0 (
      .core_clk  (core_clk),
      .core_rst_n(west_rst_n),
      .slice_id  (2'd0),
      .col_data  (col_west),
      .cost_valid(cost_valid[0]),
      .cost_data (cost_data[0]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[1:0]),
      .scan_out  (scan_out[1:0])
  );

  dfd_slice u_slice1 (
      .core_clk  (core_clk),
      .core_rst_n(west_rst_n),
      .slice_id  (2'd1),
      .col_data  (col_west),
      .cost_valid(cost_valid[1]),
      .cost_data (cost_data[1]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[3:2]),
      .scan_out  (scan_out[3:2])
  );

  dfd_slice u_slice2 (
      .core_clk  (core_clk),
      .core_rst_n(east_rst_n),
      .slice_id  (2'd2),
      .col_data  (col_east),
      .cost_valid(cost_valid[2]),
      .cost_data (cost_data[2]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[5:4]),
      .scan_out  (scan_out[5:4])
  );

  dfd_slice u_slice3 (
      .core_clk  (core_clk),
      .core_rst_n(east_rst_n),
      .slice_id  (2'd3),
      .col_data  (col_east),
      .cost_valid(cost_valid[3]),
      .cost_data (cost_data[3]),
      .scan_en   (scan_en),
      .scan_in   (scan_in[7:6]),
      .scan_out  (scan_out[7:6])
  );

  // Cost stations next to the selector
  for (genvar slice = 0; slice < 4; slice++) begin : g_cost
    dfd_station #(
        .WIDTH(COST_BEAT_BITS)
    ) u_cost_station (
        .clk     (core_clk),
        .data_in ({cost_valid[slice], cost_data[slice]}),
        .data_out(cost_beat[slice])
    );
  end

  // Selector
  dfd_selector u_selector (
      .core_clk          (core_clk),
      .core_rst_n        (selector_rst_n),
      .cost0_valid       (cost_beat[0][COST_BITS]),
      .cost0_data        (cost_beat[0][COST_BITS-1:0]),
      .cost1_valid       (cost_beat[1][COST_BITS]),
      .cost1_data        (cost_beat[1][COST_BITS-1:0]),
      .cost2_valid       (cost_beat[2][COST_BITS]),
      .cost2_data        (cost_beat[2][COST_BITS-1:0]),
      .cost3_valid       (cost_beat[3][COST_BITS]),
      .cost3_data        (cost_beat[3][COST_BITS-1:0]),
      .cfg_weight        (cfg_weight),
      .cfg_conf_threshold(cfg_conf_threshold),
      .res_valid         (res_valid),
      .res_data          (res_data),
      .res_last          (res_last),
      .stat_tag_error    (stat_tag_error),
      .scan_en           (scan_en),
      .scan_in           (scan_in[9:8]),
      .scan_out          (scan_out[9:8])
  );

  // Result stations towards the east edge
  dfd_station #(
      .WIDTH(RESULT_BITS)
  ) u_result_station0 (
      .clk     (core_clk),
      .data_in ({res_valid, res_last, res_data}),
      .data_out(result_middle)
  );

  dfd_station #(
      .WIDTH(RESULT_BITS)
  ) u_result_station1 (
      .clk     (core_clk),
      .data_in (result_middle),
      .data_out(result_arrive)
  );

  // Depth output
  dfd_depth_output u_depth_output (
      .core_clk    (core_clk),
      .core_rst_n  (core_sync_rst_n),
      .pin_rst_n   (core_rst_n),
      .scan_en     (scan_en),
      .res_valid   (result_arrive[RESULT_BITS-1]),
      .res_data    (result_arrive[DEPTH_BITS-1:0]),
      .res_last    (result_arrive[DEPTH_BITS]),
      .depth_tdata (depth_tdata),
      .depth_tvalid(depth_tvalid),
      .depth_tlast (depth_tlast),
      .depth_tready(depth_tready),
      .word_sent   (word_sent),
      .tile_sent   (tile_sent)
  );

  // Credit return
  dfd_station #(
      .WIDTH(2)
  ) u_credit_station0 (
      .clk     (core_clk),
      .data_in ({tile_sent, word_sent}),
      .data_out(credit_middle)
  );

  dfd_station #(
      .WIDTH(2)
  ) u_credit_station1 (
      .clk     (core_clk),
      .data_in (credit_middle),
      .data_out(credit_arrive)
  );

  // Control
  dfd_control u_control (
      .core_clk          (core_clk),
      .core_rst_n        (core_sync_rst_n),
      .fab_clk           (fab_clk),
      .ahb_hresetn       (ahb_hresetn),
      .test_mode         (test_mode),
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
      .cmd_valid         (cmd_valid),
      .cmd_kind          (cmd_kind),
      .cmd_kernel_addr   (cmd_kernel_addr),
      .cmd_kernel_data   (cmd_kernel_data),
      .cmd_done          (cmd_done),
      .fab_reset         (fab_reset),
      .cfg_ox            (cfg_ox),
      .cfg_oy            (cfg_oy),
      .cfg_zone0         (cfg_zone0),
      .cfg_zone1         (cfg_zone1),
      .cfg_zone2         (cfg_zone2),
      .cfg_weight        (cfg_weight),
      .cfg_conf_threshold(cfg_conf_threshold),
      .stat_running      (stat_running),
      .stat_busy         (stat_busy),
      .stat_frame_error  (stat_frame_error),
      .stat_tag_error    (stat_tag_error),
      .tile_sent         (credit_arrive[1])
  );

  // The top's own chains are stitched by the flow after placement.
  assign scan_out[SCAN_CHAINS-1:SCAN_CHAINS-TOP_CORE_CHAINS-TOP_FAB_CHAINS] = '0;

endmodule
