// AHB-Lite register block in the fabric domain
//
// An accepted transfer always gets one wait state. The address phase is held in pin registers
// and decoded in the following cycle, which registers the response and the read data, and a
// write lands one cycle later. A CTRL change or a commit flips the request toggle towards the
// core and holds PENDING until the acknowledge toggle comes back.
module dfd_ahb_regs
  import dfd_pkg::*;
(
    input  logic                   fab_clk,
    input  logic                   fab_rst_n,
    input  logic                   core_reset,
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

    output logic                   request_toggle,
    output logic [1:0]             request_kind,
    input  logic                   acknowledge_toggle,

    output logic [11:0]            centre_x,
    output logic [11:0]            centre_y,
    output logic [23:0]            zone0,
    output logic [23:0]            zone1,
    output logic [23:0]            zone2,
    output logic [7:0]             weight,
    output logic [11:0]            conf_threshold,
    output logic [KERNEL_BITS-1:0] kernel_staging,
    output logic [5:0]             kernel_address,

    input  logic                   core_running,
    input  logic                   core_busy,
    input  logic                   core_frame_error,
    input  logic                   core_tag_error,
    input  logic [15:0]            core_tile_count
);

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_CENTRE = 10'h002;
  localparam logic [9:0] WORD_ZONE0 = 10'h003;
  localparam logic [9:0] WORD_ZONE1 = 10'h004;
  localparam logic [9:0] WORD_ZONE2 = 10'h005;
  localparam logic [9:0] WORD_PENALTY = 10'h006;
  localparam logic [9:0] WORD_KERNEL_DATA0 = 10'h008;
  localparam logic [9:0] WORD_KERNEL_DATA6 = 10'h00E;
  localparam logic [9:0] WORD_KERNEL_COMMIT = 10'h010;

  localparam logic [1:0] COMMAND_ENABLE = 2'd0;
  localparam logic [1:0] COMMAND_DISABLE = 2'd1;
  localparam logic [1:0] COMMAND_COMMIT = 2'd2;

  logic        transfer_start;
  logic        transfer_active;
  logic        transfer_error;
  logic        write_active;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;
  logic [31:0] write_data;
  logic [9:0]  word;
  logic        listed;
  logic        setup_word;
  logic        write_refused;
  logic [31:0] read_data;
  logic        enable;
  logic        pending;
  logic        handshake_rst_n;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        enable_change;
  logic        commit;
  logic [31:0] load_data;

  // Address phase pin registers
  assign transfer_start = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge fab_clk) begin
    if (transfer_start) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // Write data pin register
  always_ff @(posedge fab_clk) begin
    if (transfer_active) begin
      write_data <= ahb_hwdata;
    end
  end

  // Address decode
  assign word = address[11:2];

  assign setup_word = (word == WORD_CENTRE) | (word == WORD_ZONE0) | (word == WORD_ZONE1) |
                      (word == WORD_ZONE2) | (word == WORD_PENALTY) |
                      ((word >= WORD_KERNEL_DATA0) & (word <= WORD_KERNEL_DATA6));

  assign write_refused = write & ((word == WORD_STATUS) |
                                  (setup_word & (enable | pending)) |
                                  ((word == WORD_KERNEL_COMMIT) & (enable | pending | core_reset)) |
                                  ((word == WORD_CTRL) & (pending | core_reset)));

  assign transfer_error = (size != 3'd2) | (address[1:0] != 2'd0) | !listed | write_refused;

  // Read multiplexer
  // ENABLE and PENDING clear one edge after CORE_RESET rises, so a read in that cycle
  // masks them to keep the three bits consistent.
  always_comb begin
    read_data = '0;
    listed = 1'b1;
    case (word)
      WORD_CTRL: read_data[0] = enable & !core_reset;
      WORD_STATUS: read_data = {core_tile_count, 9'd0, core_tag_error, core_frame_error,
                                core_busy, core_running, core_reset, pending & !core_reset,
                                enable & !core_reset};
      WORD_CENTRE: read_data = {4'd0, centre_y, 4'd0, centre_x};
      WORD_ZONE0: read_data[23:0] = zone0;
      WORD_ZONE1: read_data[23:0] = zone1;
      WORD_ZONE2: read_data[23:0] = zone2;
      WORD_PENALTY: read_data = {4'd0, conf_threshold, 8'd0, weight};
      WORD_KERNEL_DATA0: read_data = kernel_staging[31:0];
      WORD_KERNEL_DATA0 + 1: read_data = kernel_staging[63:32];
      WORD_KERNEL_DATA0 + 2: read_data = kernel_staging[95:64];
      WORD_KERNEL_DATA0 + 3: read_data = kernel_staging[127:96];
      WORD_KERNEL_DATA0 + 4: read_data = kernel_staging[159:128];
      WORD_KERNEL_DATA0 + 5: read_data = kernel_staging[191:160];
      WORD_KERNEL_DATA6: read_data[7:0] = kernel_staging[199:192];
      WORD_KERNEL_COMMIT: read_data[5:0] = kernel_address;
      default: listed = 1'b0;
    endcase
  end

  // Response
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      transfer_active <= 1'b0;
      write_active <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      transfer_active <= transfer_start;
      write_active <= transfer_active & write & !transfer_error;
      ahb_hreadyout <= !transfer_start & !(transfer_active & transfer_error);
      ahb_hresp <= (transfer_active & transfer_error) | (ahb_hresp & !ahb_hreadyout);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (transfer_active) begin
      ahb_hrdata <= read_data;
    end
  end

  // Configuration and staging registers
  // Each word has its own clock gate, which a write or the reset opens. The reset loads zero
  // through the shared data, which saves a multiplexer on every bit.
  assign load_data = fab_rst_n ? write_data : '0;

  dfd_gated_register #(
      .WIDTH(24)
  ) u_centre (
      .clk     (fab_clk),
      .enable  (!fab_rst_n | (write_active & (word == WORD_CENTRE))),
      .scan_en (scan_en),
      .data_in ({load_data[27:16], load_data[11:0]}),
      .data_out({centre_y, centre_x})
  );

  dfd_gated_register #(
      .WIDTH(24)
  ) u_zone0 (
      .clk     (fab_clk),
      .enable  (!fab_rst_n | (write_active & (word == WORD_ZONE0))),
      .scan_en (scan_en),
      .data_in (load_data[23:0]),
      .data_out(zone0)
  );

  dfd_gated_register #(
      .WIDTH(24)
  ) u_zone1 (
      .clk     (fab_clk),
      .enable  (!fab_rst_n | (write_active & (word == WORD_ZONE1))),
      .scan_en (scan_en),
      .data_in (load_data[23:0]),
      .data_out(zone1)
  );

  dfd_gated_register #(
      .WIDTH(24)
  ) u_zone2 (
      .clk     (fab_clk),
      .enable  (!fab_rst_n | (write_active & (word == WORD_ZONE2))),
      .scan_en (scan_en),
      .data_in (load_data[23:0]),
      .data_out(zone2)
  );

  dfd_gated_register #(
      .WIDTH(20)
  ) u_penalty (
      .clk     (fab_clk),
      .enable  (!fab_rst_n | (write_active & (word == WORD_PENALTY))),
      .scan_en (scan_en),
      .data_in ({load_data[27:16], load_data[7:0]}),
      .data_out({conf_threshold, weight})
  );

  for (genvar index = 0; index < 7; index++) begin : g_kernel_data
    localparam int WIDTH = (index == 6) ? KERNEL_BITS - 192 : 32;

    logic             load;
    logic [WIDTH-1:0] value;

    assign load = !fab_rst_n | (write_active & (word == WORD_KERNEL_DATA0 + index));

    dfd_gated_register #(
        .WIDTH(WIDTH)
    ) u_word (
        .clk     (fab_clk),
        .enable  (load),
        .scan_en (scan_en),
        .data_in (load_data[WIDTH-1:0]),
        .data_out(value)
    );

    assign kernel_staging[32*index+:WIDTH] = value;
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      kernel_address <= '0;
    end else if (commit) begin
      kernel_address <= write_data[5:0];
    end
  end

  // Request handshake, fabric end
  dfd_sync u_acknowledge_sync (
      .clk(fab_clk),
      .d  (acknowledge_toggle),
      .q  (acknowledge_sync)
  );

  assign handshake_rst_n = fab_rst_n & !core_reset;
  assign enable_change = write_active & (word == WORD_CTRL) & (write_data[0] != enable);
  assign commit = write_active & (word == WORD_KERNEL_COMMIT);

  // A core reset that arrives between the decode and the write clears ENABLE and PENDING
  // with priority, so the request is dropped like any other request in flight.
  always_ff @(posedge fab_clk) begin
    if (!handshake_rst_n) begin
      enable <= 1'b0;
      pending <= 1'b0;
      request_toggle <= 1'b0;
      request_kind <= COMMAND_ENABLE;
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
      if (acknowledge_sync != acknowledge_seen) begin
        pending <= 1'b0;
      end

      if (enable_change | commit) begin
        pending <= 1'b1;
        request_toggle <= !request_toggle;
      end

      if (enable_change) begin
        enable <= write_data[0];
        request_kind <= write_data[0] ? COMMAND_ENABLE : COMMAND_DISABLE;
      end else if (commit) begin
        request_kind <= COMMAND_COMMIT;
      end
    end
  end

endmodule
