// Core end of the request handshake and the configuration shadows
//
// A flip of the synchronized request toggle starts a command. The kind is latched and, for an
// enable, the fabric's configuration registers are copied into the shadows one cycle before
// cmd_valid. An enable or a commit waits until the core is idle, while a disable starts at once.
// The fabric holds the payload static while PENDING, so it is sampled here as qualified data
// without synchronizers. cmd_done flips the acknowledge toggle.
module dfd_request_sync (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fab_reset,
    input  logic        scan_en,
    input  logic        core_busy,

    input  logic        request_toggle,
    input  logic [1:0]  request_kind,
    input  logic [11:0] centre_x,
    input  logic [11:0] centre_y,
    input  logic [23:0] zone0,
    input  logic [23:0] zone1,
    input  logic [23:0] zone2,
    input  logic [7:0]  weight,
    input  logic [11:0] conf_threshold,
    output logic        acknowledge_toggle,

    output logic        cmd_valid,
    output logic [1:0]  cmd_kind,
    input  logic        cmd_done,

    output logic [11:0] cfg_ox,
    output logic [11:0] cfg_oy,
    output logic [23:0] cfg_zone0,
    output logic [23:0] cfg_zone1,
    output logic [23:0] cfg_zone2,
    output logic [7:0]  cfg_weight,
    output logic [11:0] cfg_conf_threshold
);

  localparam logic [1:0] COMMAND_ENABLE = 2'd0;
  localparam logic [1:0] COMMAND_DISABLE = 2'd1;
  localparam int SHADOW_BITS = 12 + 12 + 3 * 24 + 8 + 12;

  logic                   handshake_rst_n;
  logic                   request_sync;
  logic                   request_seen;
  logic                   request_new;
  logic                   command_active;
  logic                   command_launch;
  logic                   shadow_load;
  logic [SHADOW_BITS-1:0] shadow_data;

  dfd_sync u_request_sync (
      .clk(core_clk),
      .d  (request_toggle),
      .q  (request_sync)
  );

  // Either reset clears this end of the handshake. request_new is gated as well, because the
  // synchronizer output can still be stale while the reset is held and must not reload the
  // shadows under a tile that is finishing.
  assign handshake_rst_n = core_rst_n & !fab_reset;

  // A fabric reset leaves the tile in progress running with ENABLE at 0, so an enable or a
  // commit can arrive while it finishes. It is held here until BUSY falls, which keeps the
  // shadows and the kernel beats clear of that tile. Nothing starts a tile meanwhile, so the
  // registered BUSY is late by a clock at most.
  assign request_new = handshake_rst_n & (request_sync != request_seen) & !command_active
                     & (!core_busy | (request_kind == COMMAND_DISABLE));

  // Command sequence
  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
      command_active <= 1'b0;
      command_launch <= 1'b0;
      cmd_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      command_launch <= request_new;
      cmd_valid <= command_launch;
      if (request_new) begin
        request_seen <= request_sync;
        command_active <= 1'b1;
      end else if (command_active & cmd_done) begin
        command_active <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // Command kind
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_kind <= COMMAND_ENABLE;
    end else if (request_new) begin
      cmd_kind <= request_kind;
    end
  end

  // Shadows, cleared by the core reset through their clock gate
  assign shadow_load = !core_rst_n | (request_new & (request_kind == COMMAND_ENABLE));
  assign shadow_data = core_rst_n ? {centre_x, centre_y, zone0, zone1, zone2, weight, conf_threshold}
                                  : '0;

  dfd_gated_register #(
      .WIDTH(SHADOW_BITS)
  ) u_shadows (
      .clk     (core_clk),
      .enable  (shadow_load),
      .scan_en (scan_en),
      .data_in (shadow_data),
      .data_out({cfg_ox, cfg_oy, cfg_zone0, cfg_zone1, cfg_zone2, cfg_weight, cfg_conf_threshold})
  );

endmodule
