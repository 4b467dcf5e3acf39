// Column source: tile input, bank array, column reader, sequencer and the launch register
//
// Tiles arrive on the tile stream into one of two slots held in twelve banks, and the
// sequencer reads the other slot out as pixel columns with their tags. A column is issued
// to the banks, its words are back three clocks later, and it is launched on col_data the
// clock after that. Kernel beats go straight to the launch register, which only happens
// while no columns are in flight.
module dfd_column_source
  import dfd_pkg::*;
(
    input  logic                    core_clk,
    input  logic                    core_rst_n,
    input  logic                    pin_rst_n,
    input  logic                    scan_en,

    input  logic [63:0]             tile_tdata,
    input  logic                    tile_tvalid,
    input  logic                    tile_tlast,
    input  logic                    tile_tuser,
    output logic                    tile_tready,

    input  logic                    cmd_valid,
    input  logic [1:0]              cmd_kind,
    input  logic [5:0]              cmd_kernel_addr,
    input  logic [KERNEL_BITS-1:0]  cmd_kernel_data,
    output logic                    cmd_done,
    input  logic                    fab_reset,

    input  logic [11:0]             cfg_ox,
    input  logic [11:0]             cfg_oy,
    input  logic [23:0]             cfg_zone0,
    input  logic [23:0]             cfg_zone1,
    input  logic [23:0]             cfg_zone2,

    input  logic                    depth_word_sent,

    output logic [COL_BITS-1:0]     col_data,

    output logic                    stat_running,
    output logic                    stat_busy,
    output logic                    stat_frame_error
);

  localparam int READ_DELAY = 3;

  logic        running;
  logic        restart;
  logic        drop;
  logic        tile_active;
  logic        read_slot;
  logic        release_slot;

  logic        zone_start;
  logic [10:0] center_x;
  logic [10:0] center_y;
  logic [1:0]  zone;

  logic [1:0]  slot_full;
  logic [1:0]  slot_zone [2];
  logic [1:0]  slot_frame_first;
  logic [1:0]  slot_row_first;

  logic [11:0] write_select;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  logic        column_valid;
  logic [5:0]  column_x;
  logic [2:0]  row_phase;
  logic [6:0]  row_base;
  logic [9:0]  column_tags;

  logic        kernel_valid;
  logic [COL_BITS-1:0] kernel_beat;

  logic [11:0] read_request;
  logic [7:0]  read_address [12];
  logic [71:0] window [12];
  logic [49:0] left;
  logic [9:0]  right;

  assign stat_running = running;

  dfd_tile_input u_tile_input (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .pin_rst_n       (pin_rst_n),
      .scan_en         (scan_en),
      .tile_tdata      (tile_tdata),
      .tile_tvalid     (tile_tvalid),
      .tile_tlast      (tile_tlast),
      .tile_tuser      (tile_tuser),
      .tile_tready     (tile_tready),
      .running         (running),
      .restart         (restart),
      .drop            (drop),
      .tile_active     (tile_active),
      .read_slot       (read_slot),
      .release_slot    (release_slot),
      .zone_start      (zone_start),
      .center_x        (center_x),
      .center_y        (center_y),
      .zone            (zone),
      .slot_full       (slot_full),
      .slot_zone       (slot_zone),
      .slot_frame_first(slot_frame_first),
      .slot_row_first  (slot_row_first),
      .write_select    (write_select),
      .write_address   (write_address),
      .write_data      (write_data),
      .frame_error     (stat_frame_error)
  );

  dfd_zone u_zone (
      .core_clk  (core_clk),
      .core_rst_n(core_rst_n),
      .scan_en   (scan_en),
      .start     (zone_start),
      .center_x  (center_x),
      .center_y  (center_y),
      .cfg_ox    (cfg_ox),
      .cfg_oy    (cfg_oy),
      .cfg_zone0 (cfg_zone0),
      .cfg_zone1 (cfg_zone1),
      .cfg_zone2 (cfg_zone2),
      .zone      (zone)
  );

  dfd_sequencer u_sequencer (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_n),
      .cmd_valid       (cmd_valid),
      .cmd_kind        (cmd_kind),
      .cmd_kernel_addr (cmd_kernel_addr),
      .cmd_kernel_data (cmd_kernel_data),
      .cmd_done        (cmd_done),
      .fab_reset       (fab_reset),
      .depth_word_sent (depth_word_sent),
      .slot_full       (slot_full),
      .slot_zone       (slot_zone),
      .slot_frame_first(slot_frame_first),
      .slot_row_first  (slot_row_first),
      .running         (running),
      .restart         (restart),
      .drop            (drop),
      .tile_active     (tile_active),
      .read_slot       (read_slot),
      .release_slot    (release_slot),
      .column_valid    (column_valid),
      .column_x        (column_x),
      .row_phase       (row_phase),
      .row_base        (row_base),
      .column_tags     (column_tags),
      .kernel_valid    (kernel_valid),
      .kernel_beat     (kernel_beat),
      .stat_busy       (stat_busy)
  );

  dfd_column_reader u_column_reader (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .column_valid(column_valid),
      .column_x    (column_x),
      .row_phase   (row_phase),
      .row_base    (row_base),
      .read_slot   (read_slot),
      .read_request(read_request),
      .read_address(read_address),
      .window      (window),
      .left        (left),
      .right       (right)
  );

  dfd_bank_array u_bank_array (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .pin_rst_n    (pin_rst_n),
      .scan_en      (scan_en),
      .read_request (read_request),
      .read_address (read_address),
      .write_select (write_select),
      .write_address(write_address),
      .write_data   (write_data),
      .window       (window)
  );

  // Tags, delayed to the read data
  logic       valid_delayed [READ_DELAY];
  logic [9:0] tags_delayed [READ_DELAY];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int stage = 0; stage < READ_DELAY; stage++) begin
        valid_delayed[stage] <= 1'b0;
      end
    end else begin
      valid_delayed[0] <= column_valid;
      for (int stage = 1; stage < READ_DELAY; stage++) begin
        valid_delayed[stage] <= valid_delayed[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    tags_delayed[0] <= column_tags;
    for (int stage = 1; stage < READ_DELAY; stage++) begin
      tags_delayed[stage] <= tags_delayed[stage-1];
    end
  end

  // Launch register
  logic                        launch_valid;
  logic [COL_BITS-1:TAG_KIND]  launch_high;
  logic [TAG_VALID-1:0]        launch_low;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= kernel_beat[TAG_VALID] || valid_delayed[READ_DELAY-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (kernel_valid) begin
      launch_high <= kernel_beat[COL_BITS-1:TAG_KIND];
      launch_low <= kernel_beat[TAG_VALID-1:0];
    end else begin
      launch_high <= {tags_delayed[READ_DELAY-1], 1'b0};
      launch_low <= {right, left};
    end
  end

  assign col_data = {launch_high, launch_valid, launch_low};

  always_ff @(posedge core_clk) begin
    if (core_rst_n && pin_rst_n) begin
      assert (!(kernel_valid && valid_delayed[READ_DELAY-1]));
    end
  end

endmodule
