`timescale 1ns / 1ps

// Shift-mode flush of all scan chains of the dfd_top netlist at once
module scan_shift_tb;

  localparam int CHAINS = dfd_pkg::SCAN_CHAINS;

  // Both clocks at 100 MHz, fab_clk 3 ns ahead of core_clk
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    forever #5 core_clk = ~core_clk;
  end

  initial begin
    #2 fab_clk = 1'b1;
    forever #5 fab_clk = ~fab_clk;
  end

  // Ports
  logic core_rst_n;
  logic ahb_hresetn;
  logic [63:0] tile_tdata;
  logic tile_tvalid;
  logic tile_tlast;
  logic tile_tuser;
  logic depth_tready;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  dfd_top dut (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .fab_clk      (fab_clk),
      .ahb_hresetn  (ahb_hresetn),
      .tile_tdata   (tile_tdata),
      .tile_tvalid  (tile_tvalid),
      .tile_tlast   (tile_tlast),
      .tile_tuser   (tile_tuser),
      .tile_tready  (),
      .depth_tdata  (),
      .depth_tvalid (),
      .depth_tlast  (),
      .depth_tready (depth_tready),
      .ahb_hsel     (ahb_hsel),
      .ahb_haddr    (ahb_haddr),
      .ahb_htrans   (ahb_htrans),
      .ahb_hwrite   (ahb_hwrite),
      .ahb_hsize    (ahb_hsize),
      .ahb_hwdata   (ahb_hwdata),
      .ahb_hready   (ahb_hready),
      .ahb_hreadyout(),
      .ahb_hrdata   (),
      .ahb_hresp    (),
      .scan_en      (1'b1),
      .test_mode    (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  // Chain lengths and polarities from the trace; a negative length skips the chain
  int length[CHAINS];
  bit invert[CHAINS];
  int cycles = 0;
  int unsigned seed = 1;

  logic [CHAINS-1:0] history[];
  int checked[CHAINS];
  int mismatches[CHAINS];
  int first_mismatch[CHAINS];

  // Every other input takes a new random value each cycle, the resets included, because the
  // shift constraints leave them free and test_mode hands them straight to the logic
  task automatic drive_inputs(input int cycle);
    core_rst_n = 1'($urandom);
    ahb_hresetn = 1'($urandom);
    tile_tdata = {$urandom, $urandom};
    tile_tvalid = 1'($urandom);
    tile_tlast = 1'($urandom);
    tile_tuser = 1'($urandom);
    depth_tready = 1'($urandom);
    ahb_hsel = 1'($urandom);
    ahb_haddr = 12'($urandom);
    ahb_htrans = 2'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
    ahb_hwdata = $urandom;
    ahb_hready = 1'($urandom);
    scan_in = CHAINS'($urandom);
    history[cycle] = scan_in;
  endtask

  initial begin
    string name;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SHIFT ERROR no +length%0d", chain);
        $finish;
      end
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, invert[chain])) begin
        $display("SHIFT ERROR no +invert%0d", chain);
        $finish;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    if (cycles <= 0) begin
      $display("SHIFT ERROR no +cycles");
      $finish;
    end
    void'($urandom(seed));
    history = new[cycles];

    // Drive at the falling core_clk edge, then compare once the inputs have settled
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      drive_inputs(cycle);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[cycle-length[chain]][chain] ^ invert[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SHIFT chain %0d checked %0d mismatches %0d first %0d", chain, checked[chain],
               mismatches[chain], first_mismatch[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
