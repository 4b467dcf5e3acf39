// Status crossing from the core to the fabric by a toggle handshake
//
// The core takes a snapshot of its status word and flips a toggle whenever the previous
// snapshot has been acknowledged. The fabric copies the snapshot when it sees the toggle move
// and returns the toggle as the acknowledge. The snapshot is held while the two toggles differ,
// so the fabric reads it as qualified data.
module dfd_status_sync #(
    parameter int WIDTH = 1
) (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic [WIDTH-1:0] core_status,

    input  logic             fab_clk,
    input  logic             fab_rst_n,
    output logic [WIDTH-1:0] fab_status
);

  logic             snapshot_toggle;
  logic [WIDTH-1:0] snapshot;
  logic             acknowledge_sync;
  logic             capture;
  logic             toggle_sync;
  logic             toggle_seen;

  // Core end
  dfd_sync u_acknowledge_sync (
      .clk(core_clk),
      .d  (toggle_seen),
      .q  (acknowledge_sync)
  );

  assign capture = acknowledge_sync == snapshot_toggle;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snapshot_toggle <= 1'b0;
    end else if (capture) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      snapshot <= core_status;
    end
  end

  // Fabric end
  dfd_sync u_toggle_sync (
      .clk(fab_clk),
      .d  (snapshot_toggle),
      .q  (toggle_sync)
  );

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      toggle_seen <= 1'b0;
      fab_status <= '0;
    end else if (toggle_sync != toggle_seen) begin
      toggle_seen <= toggle_sync;
      fab_status <= snapshot;
    end
  end

endmodule
