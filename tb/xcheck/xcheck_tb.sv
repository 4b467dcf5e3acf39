`timescale 1ns / 100fs

// Four-state check of dfd_top's control outputs after both resets, from an all-X start.
// Both resets are held from time 0 for their minimum lengths with both clocks running and
// every input idle. From the first cycle after each reset ends, the outputs are sampled at
// every falling edge of their clock, and two reads of STATUS must return no unknown bit.
module xcheck_tb;

  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // tile_tready and depth_tvalid are held at 0 from this core_clk edge of a core reset on
  localparam int RESET_SETTLE = 5;

  // Reset lengths in cycles of their own clock, the minimums unless overridden
  int core_reset_cycles = 16;
  int fab_reset_cycles = 4;
  int run_cycles = 400;

  // Clocks at their functional periods, fab_clk started out of phase
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    forever #0.4445 core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // Ports, idle
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic [63:0] tile_tdata = '0;
  logic tile_tvalid = 1'b0;
  logic tile_tlast = 1'b0;
  logic tile_tuser = 1'b0;
  logic tile_tready;
  logic [31:0] depth_tdata;
  logic depth_tvalid;
  logic depth_tlast;
  logic depth_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  dfd_top dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .fab_clk      (fab_clk),
      .ahb_hresetn  (ahb_hresetn),
      .tile_tdata   (tile_tdata),
      .tile_tvalid  (tile_tvalid),
      .tile_tlast   (tile_tlast),
      .tile_tuser   (tile_tuser),
      .tile_tready  (tile_tready),
      .depth_tdata  (depth_tdata),
      .depth_tvalid (depth_tvalid),
      .depth_tlast  (depth_tlast),
      .depth_tready (depth_tready),
      .ahb_hsel     (ahb_hsel),
      .ahb_haddr    (ahb_haddr),
      .ahb_htrans   (ahb_htrans),
      .ahb_hwrite   (ahb_hwrite),
      .ahb_hsize    (ahb_hsize),
      .ahb_hwdata   (ahb_hwdata),
      .ahb_hready   (ahb_hready),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hrdata   (ahb_hrdata),
      .ahb_hresp    (ahb_hresp),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  // Sample counts and the first unknown sample of each output
  localparam int TILE_TREADY = 0;
  localparam int DEPTH_TVALID = 1;
  localparam int DEPTH_TLAST = 2;
  localparam int HREADYOUT = 3;
  localparam int HRESP = 4;
  localparam int HRDATA_FIRST = 5;
  localparam int HRDATA_LATER = 6;
  localparam int RESULTS = 7;

  function automatic string result_name(input int index);
    case (index)
      TILE_TREADY: return "tile_tready";
      DEPTH_TVALID: return "depth_tvalid";
      DEPTH_TLAST: return "depth_tlast";
      HREADYOUT: return "ahb_hreadyout";
      HRESP: return "ahb_hresp";
      HRDATA_FIRST: return "hrdata_first_read";
      default: return "hrdata_later_read";
    endcase
  endfunction

  int core_cycle = 0;
  int fab_cycle = 0;
  bit core_checking = 1'b0;
  bit handshake_checking = 1'b0;
  bit fab_checking = 1'b0;
  int samples[RESULTS];
  int unknown[RESULTS];
  int first_unknown[RESULTS];

  initial begin
    for (int index = 0; index < RESULTS; index++) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  task automatic sample(input int index, input logic value, input int cycle);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = cycle;
      unknown[index]++;
    end
  endtask

  always @(posedge core_clk) core_cycle++;
  always @(posedge fab_clk) fab_cycle++;

  always @(negedge core_clk) begin
    if (handshake_checking) begin
      sample(TILE_TREADY, tile_tready, core_cycle);
      sample(DEPTH_TVALID, depth_tvalid, core_cycle);
    end
    if (core_checking) begin
      sample(DEPTH_TLAST, depth_tlast, core_cycle);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_checking) begin
      sample(HREADYOUT, ahb_hreadyout, fab_cycle);
      sample(HRESP, ahb_hresp, fab_cycle);
    end
  end

  // Core reset: released mid-cycle after its last low edge. The handshakes are checked from
  // the settling edge of the reset, depth_tlast from the first edge that sees it high.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    for (int edges = 1; edges <= core_reset_cycles; edges++) begin
      @(posedge core_clk);
      if (edges == RESET_SETTLE) handshake_checking = 1'b1;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    handshake_checking = 1'b1;
    core_checking = 1'b1;
    $display("XCHECK core_rst_n low for %0d core_clk edges", core_reset_cycles);
    $display("XCHECK tile_tready and depth_tvalid checked from edge %0d on, depth_tlast from edge %0d on",
             core_reset_cycles < RESET_SETTLE ? core_reset_cycles + 1 : RESET_SETTLE, core_reset_cycles + 1);
  end

  // Fabric reset: released just after a fab_clk edge, as AHB-Lite launches it
  initial begin
    void'($value$plusargs("fab_reset_cycles=%d", fab_reset_cycles));
    repeat (fab_reset_cycles) @(posedge fab_clk);
    #0.1;
    ahb_hresetn = 1'b1;
    @(posedge fab_clk);
    fab_checking = 1'b1;
    $display("XCHECK ahb_hresetn low for %0d fab_clk edges, outputs checked from edge %0d on", fab_reset_cycles,
             fab_reset_cycles + 1);
  end

  // AHB read with hready held high: address phase at the next edge, data in the cycle with hreadyout high
  task automatic read_status(input int index);
    logic [31:0] data;
    bit done;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = STATUS;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b0;
    $display("XCHECK %s address phase at fab_clk edge %0d", result_name(index), fab_cycle + 1);
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    done = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 8 && !done; wait_cycles++) begin
      if (ahb_hreadyout === 1'b1) begin
        data = ahb_hrdata;
        samples[index] = 1;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          if ($isunknown(data[bit_index])) unknown[index]++;
        end
        if (unknown[index] != 0) first_unknown[index] = fab_cycle + 1;
        $display("XCHECK %s data %h hresp %b at fab_clk edge %0d", result_name(index), data, ahb_hresp,
                 fab_cycle + 1);
        done = 1'b1;
      end else begin
        @(negedge fab_clk);
      end
    end
    if (!done) $display("XCHECK %s got no response", result_name(index));
  endtask

  initial begin
    void'($value$plusargs("run_cycles=%d", run_cycles));
    wait (fab_checking);
    read_status(HRDATA_FIRST);
    wait (core_checking);
    repeat (run_cycles / 2) @(posedge core_clk);
    read_status(HRDATA_LATER);
  end

  // Results
  initial begin
    wait (core_checking);
    repeat (run_cycles) @(posedge core_clk);
    for (int index = 0; index < RESULTS; index++) begin
      $display("XCHECK result %s samples %0d unknown %0d first %0d", result_name(index), samples[index],
               unknown[index], first_unknown[index]);
    end
    $display("XCHECK DONE");
    $finish;
  end

endmodule
