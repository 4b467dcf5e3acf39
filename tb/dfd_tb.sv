// Self-checking top-level testbench of dfd_top
`timescale 1ns/1ps

// The clock and reset delays come from plusargs and are never zero
/* verilator lint_off ZERODLY */

module dfd_tb;

  import dfd_pkg::*;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CENTRE = 12'h008;
  localparam logic [11:0] ZONE0 = 12'h00C;
  localparam logic [11:0] ZONE1 = 12'h010;
  localparam logic [11:0] ZONE2 = 12'h014;
  localparam logic [11:0] PENALTY = 12'h018;
  localparam logic [11:0] KERNEL_DATA0 = 12'h020;
  localparam logic [11:0] KERNEL_COMMIT = 12'h040;
  localparam int KERNEL_DATA_WORDS = 7;
  localparam logic [11:0] UNLISTED [6] = '{12'h01C, 12'h03C, 12'h044, 12'h100, 12'h800, 12'hFFC};

  localparam logic [31:0] CENTRE_MASK = 32'h0FFF_0FFF;
  localparam logic [31:0] ZONE_MASK = 32'h00FF_FFFF;
  localparam logic [31:0] PENALTY_MASK = 32'h0FFF_00FF;
  localparam logic [31:0] KERNEL_DATA6_MASK = 32'h0000_00FF;
  localparam logic [31:0] KERNEL_COMMIT_MASK = 32'h0000_003F;

  // STATUS fields
  localparam int STATUS_ENABLE = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_RUNNING = 3;
  localparam int STATUS_BUSY = 4;
  localparam int STATUS_FRAME_ERROR = 5;
  localparam int STATUS_TAG_ERROR = 6;
  localparam int STATUS_TILE_COUNT_LSB = 16;

  // Transfer outcomes
  localparam int RESPONSE_WAITING = 0;
  localparam int RESPONSE_OKAY = 1;
  localparam int RESPONSE_ERROR = 2;
  localparam int RESPONSE_LOST = 3;

  // Reset kinds of the minimum-length sweep
  localparam int RESET_CORE = 0;
  localparam int RESET_FAB = 1;
  localparam int RESET_BOTH = 2;

  // Case files
  localparam int CASE_HEADER = 16;
  localparam int CASE_MAX_TILES = 40;
  localparam int CASE_WORDS = CASE_HEADER + WINDOWS_PER_TILE * CASE_MAX_TILES;
  localparam string PLAYED_CASES [2] = '{"frame_edge", "zones"};

  // Core edges with core_rst_n low before the ports must show the reset. This
  // allows the two-stage synchronizer, the port register and two spare clocks.
  localparam int RESET_SETTLE = 5;

  localparam int CLOCKS_PER_TILE = 15360 * CLOCKS_PER_COLUMN;

  // Idle clocks before a late tile's last beat
  localparam int LATE_TILE_CLOCKS = 40;

  // Options
  real period_ns = 0.889;
  real fab_phase_ns = 0.5;
  int unsigned seed = 1;
  string test_name = "workload";
  string case_name = "workload";
  string offset_set = "all";
  string handover_set = "both";

  // Clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic fab_reset_hold = 1'b1;
  realtime last_core_edge = 0.0;
  longint core_cycle = 0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    core_cycle <= core_cycle + 1;
  end

  // ahb_hresetn changes just after a fab_clk edge, as AHB-Lite launches it
  always @(posedge fab_clk) begin
    ahb_hresetn <= !fab_reset_hold;
  end

  // Design ports
  logic [63:0] tile_tdata = '0;
  logic tile_tvalid = 1'b0;
  logic tile_tlast = 1'b0;
  logic tile_tuser = 1'b0;
  logic tile_tready;
  logic [DEPTH_BITS-1:0] depth_tdata;
  logic depth_tvalid;
  logic depth_tlast;
  logic depth_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic [SCAN_CHAINS-1:0] scan_out;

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
      .scan_in      ({SCAN_CHAINS{1'b0}}),
      .scan_out     (scan_out)
  );

  // Failure reporting
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 10) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // Test data
  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] case_seed;
  logic [31:0] case_kseed;
  logic [31:0] case_kshift;
  logic [31:0] case_centre;
  logic [31:0] case_zone [3];
  logic [31:0] case_penalty;
  int case_tiles = 0;
  int case_cleared_kernel = -1;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] random_word(input logic [31:0] stream, input logic [31:0] count);
    return mix(mix(32'(seed) ^ stream) + count);
  endfunction

  function automatic logic [9:0] pixel(input int tile, input int half, input int row, input int column);
    logic [31:0] index;
    logic [31:0] hashed;
    index = 32'(tile) * 32'd131072 + 32'(half) * 32'd65536 + 32'(row) * 32'd256 + 32'(column);
    hashed = mix(case_seed ^ mix(index));
    return hashed[31:22];
  endfunction

  function automatic logic [TILE_SIZE*PIXEL_BITS-1:0] row_pixels(input int tile, input int beat);
    logic [TILE_SIZE*PIXEL_BITS-1:0] bits;
    int half;
    int row;
    half = beat / (BEATS_PER_TILE / 2);
    row = (beat % (BEATS_PER_TILE / 2)) / BEATS_PER_ROW;
    for (int column = 0; column < TILE_SIZE; column++) begin
      bits[PIXEL_BITS*column +: PIXEL_BITS] = pixel(tile, half, row, column);
    end
    return bits;
  endfunction

  // A garbage kernel sums to about 256, the gain that best turns a left half
  // into a right half of the same statistics, so its candidate wins most
  // windows and a wrong kernel in memory cannot hide.
  function automatic logic [7:0] coefficient(input int address, input int tap, input logic garbage);
    logic [31:0] hashed;
    if (garbage) begin
      hashed = mix(~case_kseed ^ (32'(address) * 32'd32 + 32'(tap)));
      return 8'd9 + {6'd0, hashed[1:0]};
    end
    hashed = mix(case_kseed ^ (32'(address) * 32'd32 + 32'(tap)));
    hashed = hashed >> case_kshift;
    return hashed[7:0];
  endfunction

  function automatic logic [31:0] kernel_word(input int address, input int word, input logic garbage);
    logic [31:0] value;
    value = '0;
    if (!garbage && address == case_cleared_kernel) return value;
    for (int m = 0; m < 4; m++) begin
      if (4 * word + m < KERNEL_TAPS) begin
        value[8*m +: 8] = coefficient(address, 4 * word + m, garbage);
      end
    end
    return value;
  endfunction

  function automatic int tile_zone(input int tile);
    longint dx;
    longint dy;
    longint distance;
    int zone;
    int column;
    int row;
    column = OUT_TILE * (tile % TILES_X) + OUT_TILE / 2;
    row = OUT_TILE * (tile / TILES_X) + OUT_TILE / 2;
    dx = longint'(column) - longint'(case_centre[11:0]);
    dy = longint'(row) - longint'(case_centre[27:16]);
    distance = dx * dx + dy * dy;
    zone = 0;
    for (int z = 0; z < 3; z++) begin
      logic [31:0] threshold;
      threshold = case_zone[z] & ZONE_MASK;
      if (distance >= longint'(threshold)) zone++;
    end
    return zone;
  endfunction

  task automatic load_case();
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '0;
    $readmemh({"tests/cases/", case_name, ".hex"}, case_words);
    case_seed = case_words[0];
    case_kseed = case_words[1];
    case_kshift = case_words[2];
    case_centre = {4'b0, case_words[4][11:0], 4'b0, case_words[3][11:0]};
    case_zone[0] = case_words[5];
    case_zone[1] = case_words[6];
    case_zone[2] = case_words[7];
    case_penalty = {4'b0, case_words[9][11:0], 8'b0, case_words[8][7:0]};
    case_tiles = int'(case_words[10]);
    case_cleared_kernel = int'(case_words[11]) - 1;
    if (case_tiles < 1 || case_tiles > CASE_MAX_TILES || case_kshift < 24 || case_kshift > 31 ||
        case_cleared_kernel >= KERNELS) begin
      fail($sformatf("case tests/cases/%s.hex is missing or malformed", case_name));
      $finish;
    end
    note($sformatf("case %s: %0d tiles, tile 0 in zone %0d", case_name, case_tiles, tile_zone(0)));
  endtask

  // AHB-Lite master
  //
  // Requests queue up and go out with the address and data phases pipelined.
  // Between them the master now and then drives IDLE (with HSEL high or low) or
  // a transfer to another slave that inserts its own wait states.
  typedef struct packed {
    logic        other;
    logic        no_gap;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    logic [9:0]  id;
  } transfer_t;

  localparam int TRANSFER_SLOTS = 1024;
  localparam int PHASE_QUIET = 0;
  localparam int PHASE_ENGINE = 1;
  localparam int PHASE_OTHER = 2;

  transfer_t transfer_queue[$];
  int transfers_issued = 0;
  int transfer_status [TRANSFER_SLOTS];
  int transfer_edge [TRANSFER_SLOTS];
  logic [31:0] transfer_rdata [TRANSFER_SLOTS];

  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  transfer_t address_transfer;
  transfer_t data_transfer;
  logic address_busy = 1'b0;
  int data_kind = PHASE_QUIET;
  int data_cycles = 0;
  logic data_error = 1'b0;
  int other_waits = 0;
  int master_edge = 0;
  int hresetn_high_edge = 0;
  logic master_in_reset = 1'b1;
  logic [31:0] master_draws = '0;

  function automatic void end_data_phase(input int outcome);
    transfer_status[data_transfer.id] = outcome;
    transfer_rdata[data_transfer.id] = ahb_hrdata;
    data_kind = PHASE_QUIET;
  endfunction

  always @(posedge fab_clk) begin
    logic ready;
    logic response;
    logic checks;
    logic [31:0] draw;
    ready = ahb_hready;
    response = ahb_hresp;
    master_edge++;
    master_draws++;
    draw = random_word(32'h4148_4221, master_draws);

    if (!ahb_hresetn) begin
      if (address_busy) transfer_status[address_transfer.id] = RESPONSE_LOST;
      if (data_kind != PHASE_QUIET) transfer_status[data_transfer.id] = RESPONSE_LOST;
      address_busy = 1'b0;
      data_kind = PHASE_QUIET;
      master_in_reset = 1'b1;
      other_phase <= 1'b0;
      other_ready <= 1'b1;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      checks = !master_in_reset;
      if (master_in_reset) hresetn_high_edge = master_edge;
      master_in_reset = 1'b0;

      // Data phase
      case (data_kind)
        PHASE_ENGINE: begin
          data_cycles++;
          if (data_cycles == 1) begin
            if (ready || response) begin
              fail($sformatf("transfer to %03x: HREADYOUT %0b HRESP %0b in its first data cycle, expected one OKAY wait state",
                             data_transfer.address, ready, response));
            end
            if (ready) end_data_phase(response ? RESPONSE_ERROR : RESPONSE_OKAY);
          end else if (!data_error) begin
            if (ready) begin
              if (response) fail($sformatf("transfer to %03x: ERROR without its first cycle", data_transfer.address));
              end_data_phase(response ? RESPONSE_ERROR : RESPONSE_OKAY);
            end else if (response) begin
              data_error = 1'b1;
            end else begin
              fail($sformatf("transfer to %03x: more than one wait state", data_transfer.address));
            end
          end else begin
            if (!response) fail($sformatf("transfer to %03x: HRESP fell in the second ERROR cycle", data_transfer.address));
            if (ready) end_data_phase(RESPONSE_ERROR);
            else fail($sformatf("transfer to %03x: ERROR response longer than two cycles", data_transfer.address));
          end
        end
        PHASE_OTHER: begin
          if (checks && (!ahb_hreadyout || response)) begin
            fail("HREADYOUT low or HRESP high during another slave's data phase");
          end
          if (ready) begin
            end_data_phase(RESPONSE_OKAY);
          end else begin
            other_waits--;
            other_ready <= (other_waits == 0);
          end
        end
        default: begin
          if (checks && (!ready || response)) begin
            fail($sformatf("HREADYOUT %0b HRESP %0b after an IDLE or unselected cycle, expected no wait state", ready, response));
          end
        end
      endcase

      // Address phase
      if (ready) begin
        if (address_busy) begin
          transfer_edge[address_transfer.id] = master_edge;
          data_transfer = address_transfer;
          if (address_transfer.other) begin
            data_kind = PHASE_OTHER;
            other_waits = int'(draw[1:0]);
            other_phase <= 1'b1;
            other_ready <= (draw[1:0] == 2'd0);
          end else begin
            data_kind = PHASE_ENGINE;
            data_cycles = 0;
            data_error = 1'b0;
            other_phase <= 1'b0;
          end
          ahb_hwdata <= address_transfer.write ? address_transfer.data : draw;
        end else begin
          other_phase <= 1'b0;
          ahb_hwdata <= draw;
        end
        address_busy = 1'b0;
        if (transfer_queue.size() > 0 && (transfer_queue[0].no_gap || draw[7:5] != 3'd0)) begin
          address_transfer = transfer_queue.pop_front();
          address_busy = 1'b1;
        end
      end else if (data_kind == PHASE_ENGINE && data_error && address_busy && !address_transfer.no_gap && draw[8]) begin
        // Cancel the next transfer in the first ERROR cycle and issue it again later
        transfer_queue.push_front(address_transfer);
        address_busy = 1'b0;
      end else if (!address_busy && transfer_queue.size() > 0 && draw[9]) begin
        // IDLE to NONSEQ during a waited transfer
        address_transfer = transfer_queue.pop_front();
        address_busy = 1'b1;
      end

      if (address_busy) begin
        ahb_hsel <= !address_transfer.other;
        ahb_htrans <= 2'b10;
        ahb_hwrite <= address_transfer.write;
        ahb_hsize <= address_transfer.size;
        ahb_haddr <= address_transfer.address;
      end else begin
        ahb_hsel <= draw[10];
        ahb_htrans <= 2'b00;
        ahb_hwrite <= draw[11];
        ahb_hsize <= 3'd2;
        ahb_haddr <= {5'b0, draw[16:12], 2'b00};
      end
    end
  end

  // Register access
  logic [31:0] test_draws = '0;

  function automatic logic [31:0] test_random();
    test_draws++;
    return random_word(32'h5445_5354, test_draws);
  endfunction

  function automatic string response_name(input int outcome);
    case (outcome)
      RESPONSE_OKAY: return "OKAY";
      RESPONSE_ERROR: return "ERROR";
      RESPONSE_LOST: return "no response (reset)";
      default: return "no response";
    endcase
  endfunction

  // Register access server
  //
  // Each task call is inlined in the Verilator build, so the runs hand every
  // register access to this one process rather than expand it at each call site.
  localparam int SERVE_IDLE = 0;
  localparam int SERVE_PUSH = 1;
  localparam int SERVE_WAIT = 2;
  localparam int SERVE_TRANSFER = 3;
  localparam int SERVE_POLL = 4;

  int serve_operation = SERVE_IDLE;
  logic serve_write = 1'b0;
  logic [11:0] serve_address = '0;
  logic [31:0] serve_data = '0;
  logic [2:0] serve_size = 3'd2;
  logic serve_no_gap = 1'b0;
  int serve_expected = RESPONSE_OKAY;
  logic serve_compare = 1'b0;
  logic [31:0] serve_mask = '0;
  logic [31:0] serve_value = '0;
  int serve_spacing = 0;
  real serve_timeout_ns = 0.0;
  string serve_what = "";
  int serve_id = 0;
  int serve_outcome = RESPONSE_WAITING;
  logic [31:0] serve_result = '0;

  task automatic issue_transfer();
    transfer_t transfer;
    if (!serve_no_gap && test_random() % 8 == 0) begin
      transfer = '{other: 1'b1, no_gap: 1'b0, write: test_random() % 2 == 0, size: 3'd2,
                   address: 12'h800, data: test_random(), id: 10'(transfers_issued % TRANSFER_SLOTS)};
      transfer_status[transfers_issued % TRANSFER_SLOTS] = RESPONSE_WAITING;
      transfers_issued++;
      transfer_queue.push_back(transfer);
    end
    serve_id = transfers_issued % TRANSFER_SLOTS;
    transfers_issued++;
    transfer_status[serve_id] = RESPONSE_WAITING;
    transfer_edge[serve_id] = -1;
    transfer = '{other: 1'b0, no_gap: serve_no_gap, write: serve_write, size: serve_size, address: serve_address,
                 data: serve_data, id: 10'(serve_id)};
    transfer_queue.push_back(transfer);
  endtask

  task automatic await_transfer();
    int cycles;
    cycles = 0;
    while (transfer_status[serve_id] == RESPONSE_WAITING && cycles < 1000) begin
      @(negedge fab_clk);
      cycles++;
    end
    serve_outcome = transfer_status[serve_id];
    serve_result = transfer_rdata[serve_id];
    if (serve_outcome == RESPONSE_WAITING) fail("AHB transfer never ended");
  endtask

  always begin
    realtime deadline;
    logic done;
    wait (serve_operation != SERVE_IDLE);
    case (serve_operation)
      SERVE_PUSH: issue_transfer();
      SERVE_WAIT: await_transfer();
      SERVE_TRANSFER: begin
        issue_transfer();
        await_transfer();
        if (serve_outcome != serve_expected) begin
          fail($sformatf("%s of %08x at %03x with HSIZE %0d answered %s, expected %s", serve_write ? "write" : "read",
                         serve_data, serve_address, serve_size, response_name(serve_outcome), response_name(serve_expected)));
        end else if (serve_compare && serve_result !== serve_value) begin
          fail($sformatf("register %03x reads %08x, expected %08x", serve_address, serve_result, serve_value));
        end
      end
      SERVE_POLL: begin
        deadline = $realtime + serve_timeout_ns;
        done = 1'b0;
        serve_write = 1'b0;
        serve_address = STATUS;
        serve_size = 3'd2;
        serve_no_gap = 1'b0;
        while (!done) begin
          issue_transfer();
          await_transfer();
          if (serve_outcome != RESPONSE_OKAY) fail($sformatf("STATUS read answered %s", response_name(serve_outcome)));
          if ((serve_result & serve_mask) == serve_value) begin
            done = 1'b1;
          end else if ($realtime > deadline) begin
            fail($sformatf("timed out waiting for %s, STATUS %08x", serve_what, serve_result));
            done = 1'b1;
          end else begin
            repeat (serve_spacing) @(negedge fab_clk);
          end
        end
      end
      default: fail("unknown register server operation");
    endcase
    serve_operation = SERVE_IDLE;
  end

  task automatic push_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                               input logic [2:0] size, input logic no_gap, output int id);
    serve_write = write;
    serve_address = address;
    serve_data = data;
    serve_size = size;
    serve_no_gap = no_gap;
    serve_operation = SERVE_PUSH;
    wait (serve_operation == SERVE_IDLE);
    id = serve_id;
  endtask

  task automatic wait_transfer(input int id, output int outcome, output logic [31:0] data);
    serve_id = id;
    serve_operation = SERVE_WAIT;
    wait (serve_operation == SERVE_IDLE);
    outcome = serve_outcome;
    data = serve_result;
  endtask

  task automatic wait_accepted(input int id);
    int cycles;
    cycles = 0;
    while (transfer_edge[id] < 0 && transfer_status[id] == RESPONSE_WAITING && cycles < 1000) begin
      @(negedge fab_clk);
      cycles++;
    end
  endtask

  function automatic void check_response(input int outcome, input int expected, input string what);
    if (outcome != expected) begin
      fail($sformatf("%s answered %s, expected %s", what, response_name(outcome), response_name(expected)));
    end
  endfunction

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size,
                        input int expected, input logic compare, input logic [31:0] value);
    serve_write = write;
    serve_address = address;
    serve_data = data;
    serve_size = size;
    serve_no_gap = 1'b0;
    serve_expected = expected;
    serve_compare = compare;
    serve_value = value;
    serve_operation = SERVE_TRANSFER;
    wait (serve_operation == SERVE_IDLE);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input int expected);
    access(1'b1, address, data, 3'd2, expected, 1'b0, '0);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, 3'd2, RESPONSE_OKAY, 1'b0, '0);
    data = serve_result;
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    access(1'b0, address, '0, 3'd2, RESPONSE_OKAY, 1'b1, expected);
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int spacing,
                             input real timeout_ns, input string what, output logic [31:0] status);
    serve_mask = mask;
    serve_value = value;
    serve_spacing = spacing;
    serve_timeout_ns = timeout_ns;
    serve_what = what;
    serve_operation = SERVE_POLL;
    wait (serve_operation == SERVE_IDLE);
    status = serve_result;
  endtask

  function automatic logic [31:0] status_bit(input int position);
    return 32'h1 << position;
  endfunction

  // Tile source
  logic source_run = 1'b0;
  logic source_done = 1'b0;
  logic source_stop = 1'b0;
  logic source_paused = 1'b0;
  int source_tiles = 0;
  int source_tile = 0;
  int source_beat = 0;
  int source_gap_percent = 0;
  int source_gap_left = 0;
  int source_pause_tile = -1;
  int source_pause_beat = 0;
  int source_extra_last_tile = -1;
  int source_extra_last_beat = 0;
  int source_missing_last_tile = -1;
  int source_stray_user_tile = -1;
  int source_stray_user_beat = 0;
  int source_stalls_early = 0;
  int source_stalls_late = 0;
  int source_tile_stall_runs = 0;
  logic source_stalling = 1'b0;
  logic [31:0] source_draws = '0;
  logic [TILE_SIZE*PIXEL_BITS-1:0] source_row = '0;
  int source_row_key = -1;
  longint source_last_cycle = 0;

  always @(posedge core_clk) begin
    logic accepted;
    logic [31:0] draw;
    source_draws++;
    draw = random_word(32'h534f_5552, source_draws);
    accepted = tile_tvalid && tile_tready;
    // From tile 2 on, a tile may wait once near its start for a free slot
    if (tile_tvalid && !tile_tready && source_run) begin
      if (source_tile < 2) source_stalls_early++;
      if (!source_stalling) begin
        source_tile_stall_runs++;
        if (source_tile >= 2 && (source_tile_stall_runs > 1 || source_beat > 3)) source_stalls_late++;
      end
      source_stalling = 1'b1;
    end else begin
      source_stalling = 1'b0;
    end
    if (accepted) begin
      if (source_tile == source_pause_tile && source_beat == source_pause_beat) begin
        source_paused = 1'b1;
        source_pause_tile = -1;
      end
      source_beat++;
      if (source_beat == BEATS_PER_TILE) begin
        source_last_cycle = core_cycle;
        source_beat = 0;
        source_tile++;
        source_tile_stall_runs = 0;
      end
      if (source_tile >= source_tiles) source_done = 1'b1;
      if (source_gap_percent > 0 && int'(draw[6:0]) < source_gap_percent) source_gap_left = 1 + int'(draw[10:8]);
    end
    if (!tile_tvalid || accepted) begin
      if (!source_run || source_done || source_paused || source_stop) begin
        tile_tvalid <= 1'b0;
        if (source_stop) source_run = 1'b0;
      end else if (source_gap_left > 0) begin
        source_gap_left--;
        tile_tvalid <= 1'b0;
      end else begin
        tile_tvalid <= 1'b1;
        if (source_row_key != source_tile * 128 + source_beat / BEATS_PER_ROW) begin
          source_row_key = source_tile * 128 + source_beat / BEATS_PER_ROW;
          source_row = row_pixels(source_tile, source_beat);
        end
        tile_tdata <= source_row[64*(source_beat % BEATS_PER_ROW) +: 64];
        tile_tlast <= (source_beat == BEATS_PER_TILE - 1 && source_tile != source_missing_last_tile) ||
                      (source_tile == source_extra_last_tile && source_beat == source_extra_last_beat);
        tile_tuser <= (source_tile == 0 && source_beat == 0) ||
                      (source_tile == source_stray_user_tile && source_beat == source_stray_user_beat);
      end
    end
  end

  task automatic start_source(input int tiles, input int gap_percent);
    if (source_run && !source_done) fail("tile source restarted in the middle of a frame");
    wait (!tile_tvalid);
    source_tiles = tiles;
    source_tile = 0;
    source_beat = 0;
    source_gap_percent = gap_percent;
    source_gap_left = 0;
    source_done = 1'b0;
    source_stop = 1'b0;
    source_paused = 1'b0;
    source_pause_tile = -1;
    source_extra_last_tile = -1;
    source_missing_last_tile = -1;
    source_stray_user_tile = -1;
    source_stalls_early = 0;
    source_stalls_late = 0;
    source_tile_stall_runs = 0;
    source_stalling = 1'b0;
    source_run = 1'b1;
  endtask

  task automatic wait_source_done();
    longint deadline;
    deadline = core_cycle + longint'(4 * CLOCKS_PER_TILE);
    while (!source_done && core_cycle < deadline) @(posedge core_clk);
    if (!source_done) fail($sformatf("the tile source is stuck at tile %0d beat %0d", source_tile, source_beat));
  endtask

  task automatic stop_source();
    source_stop = 1'b1;
    while (source_run) @(posedge core_clk);
    source_stop = 1'b0;
    source_done = 1'b1;
  endtask

  // Depth sink
  //
  // Mode 0 always takes words. Mode 1 stalls at random, now and then for a few
  // hundred clocks, and once for 3,000 clocks so that the depth buffer fills.
  // sink_hold stops the sink in either mode until it is released.
  int sink_mode = 0;
  logic sink_hold = 1'b0;
  int sink_stall_left = 0;
  logic sink_long_stall_done = 1'b0;
  logic [31:0] sink_draws = '0;

  // Scoreboard
  logic expect_open = 1'b0;
  int expect_limit = 0;
  int expect_tile = 0;
  int expect_window = 0;
  int tiles_checked = 0;
  longint words_checked = 0;
  longint tlast_cycles[$];
  logic [31:0] expect_words [WINDOWS_PER_TILE * CASE_MAX_TILES];

  always @(posedge core_clk) begin
    logic [31:0] draw;
    sink_draws++;
    draw = random_word(32'h5349_4e4b, sink_draws);
    if (sink_hold) begin
      depth_tready <= 1'b0;
    end else if (sink_mode == 0) begin
      depth_tready <= 1'b1;
    end else if (sink_stall_left > 0) begin
      sink_stall_left--;
      depth_tready <= 1'b0;
    end else if (depth_tvalid && !sink_long_stall_done && expect_tile == 1 && expect_window > 40) begin
      sink_long_stall_done = 1'b1;
      sink_stall_left = 3000;
      depth_tready <= 1'b0;
    end else if (depth_tvalid && draw[7:0] == 8'd0) begin
      sink_stall_left = 100 + int'(draw[17:8]) % 700;
      depth_tready <= 1'b0;
    end else begin
      depth_tready <= (draw[30:24] < 7'd84);
    end
  end

  function automatic string depth_fields(input logic [31:0] word);
    return $sformatf("%08x (row %0d col %0d cand %0d conf %0d left %0b upper %0b first %0b low %0b)",
                     word, word[DEPTH_WROW_LSB +: 4], word[DEPTH_WCOL_LSB +: 4], word[DEPTH_CAND_LSB +: 4],
                     word[DEPTH_CONF_LSB +: 16], word[DEPTH_LEFT_USED], word[DEPTH_UPPER_USED],
                     word[DEPTH_FRAME_FIRST], word[DEPTH_LOW_CONF]);
  endfunction

  function automatic void check_depth_word(input logic [31:0] word, input logic last);
    logic [31:0] expected;
    if (!expect_open || expect_tile >= expect_limit) begin
      fail($sformatf("unexpected depth word %s", depth_fields(word)));
      return;
    end
    expected = expect_words[expect_tile * WINDOWS_PER_TILE + expect_window];
    if (word[27:20] != {4'(expect_window / WINDOWS_PER_ROW), 4'(expect_window % WINDOWS_PER_ROW)}) begin
      fail($sformatf("tile %0d window %0d: depth word out of order, got %s", expect_tile, expect_window,
                     depth_fields(word)));
    end else if (word != expected) begin
      fail($sformatf("tile %0d window %0d: got %s, expected %s", expect_tile, expect_window,
                     depth_fields(word), depth_fields(expected)));
    end
    if (last != (expect_window == WINDOWS_PER_TILE - 1)) begin
      fail($sformatf("tile %0d window %0d: depth_tlast is %0b", expect_tile, expect_window, last));
    end
    words_checked++;
    expect_window++;
    if (expect_window == WINDOWS_PER_TILE) begin
      expect_window = 0;
      expect_tile++;
      tiles_checked++;
      tlast_cycles.push_back(core_cycle);
    end
  endfunction

  // The expected words are those of the case loaded at the enable
  function automatic void open_scoreboard(input int tiles);
    for (int i = 0; i < WINDOWS_PER_TILE * CASE_MAX_TILES; i++) expect_words[i] = case_words[CASE_HEADER + i];
    expect_open = 1'b1;
    expect_limit = tiles;
    expect_tile = 0;
    expect_window = 0;
    tiles_checked = 0;
    tlast_cycles.delete();
  endfunction

  // Stream and reset monitors
  int core_reset_edges = 0;
  logic depth_waiting = 1'b0;
  logic [31:0] depth_waiting_data = '0;
  logic depth_waiting_last = 1'b0;
  logic expect_idle_ready = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_edges++;
    else core_reset_edges = 0;

    if (depth_waiting && core_reset_edges == 0) begin
      if (!depth_tvalid) fail("depth_tvalid fell before its word was taken");
      else if (depth_tdata != depth_waiting_data || depth_tlast != depth_waiting_last) begin
        fail("depth word changed while the sink stalled");
      end
    end
    depth_waiting = depth_tvalid && !depth_tready;
    depth_waiting_data = depth_tdata;
    depth_waiting_last = depth_tlast;

    // Words taken while the reset settles are undefined (random at power-up)
    if (depth_tvalid && depth_tready && core_reset_edges == 0) check_depth_word(depth_tdata, depth_tlast);

    if (core_reset_edges == RESET_SETTLE) expect_open = 1'b0;
    if (core_reset_edges > RESET_SETTLE) begin
      if (tile_tready) fail("tile_tready is 1 during core reset");
      if (depth_tvalid) fail("depth_tvalid is 1 during core reset");
    end
    if (expect_idle_ready && core_reset_edges == 0 && !tile_tready) begin
      fail("tile_tready is 0 while the engine is disabled");
    end
  end

  // Reset drivers
  task automatic core_reset_pulse(input int cycles);
    realtime since;
    since = $realtime - last_core_edge;
    if (since < 0.05 || since > period_ns - 0.05) #(0.1);
    core_rst_n = 1'b0;
    #(cycles * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_pulse(input int cycles);
    @(negedge fab_clk);
    fab_reset_hold = 1'b1;
    repeat (cycles) @(negedge fab_clk);
    fab_reset_hold = 1'b0;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_fab_cycles(input int cycles);
    repeat (cycles) @(negedge fab_clk);
  endtask

  // Software sequences
  task automatic wait_core_ready();
    logic [31:0] status;
    wait_fab_cycles(12);
    poll_status(status_bit(STATUS_CORE_RESET), '0, 0, 2000.0, "CORE_RESET to clear", status);
    if (status[STATUS_ENABLE] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS %08x after a core reset, expected ENABLE and PENDING 0", status));
    end
    check_register(CTRL, '0);
    expect_idle_ready = 1'b1;
  endtask

  task automatic boot();
    logic [31:0] status;
    core_rst_n = 1'b0;
    fab_reset_hold = 1'b1;
    wait_core_cycles(24);
    #(0.3);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_reset_hold = 1'b0;
    wait_core_ready();
    read_register(STATUS, status);
    if (status != '0) fail($sformatf("STATUS reads %08x after reset, expected 0", status));
  endtask

  task automatic configure();
    write_register(CENTRE, case_centre | (test_random() & ~CENTRE_MASK), RESPONSE_OKAY);
    write_register(ZONE0, case_zone[0] | (test_random() & ~ZONE_MASK), RESPONSE_OKAY);
    write_register(ZONE1, case_zone[1] | (test_random() & ~ZONE_MASK), RESPONSE_OKAY);
    write_register(ZONE2, case_zone[2] | (test_random() & ~ZONE_MASK), RESPONSE_OKAY);
    write_register(PENALTY, case_penalty | (test_random() & ~PENALTY_MASK), RESPONSE_OKAY);
    check_configuration();
  endtask

  task automatic check_configuration();
    check_register(CENTRE, case_centre);
    check_register(ZONE0, case_zone[0] & ZONE_MASK);
    check_register(ZONE1, case_zone[1] & ZONE_MASK);
    check_register(ZONE2, case_zone[2] & ZONE_MASK);
    check_register(PENALTY, case_penalty);
  endtask

  // The seven staging writes go out back to back
  task automatic stage_kernel(input int address, input logic garbage);
    int ids [KERNEL_DATA_WORDS];
    int outcome;
    logic [31:0] unused;
    logic [31:0] data;
    for (int w = 0; w < KERNEL_DATA_WORDS; w++) begin
      data = kernel_word(address, w, garbage);
      if (w == KERNEL_DATA_WORDS - 1) data = data | (test_random() & ~KERNEL_DATA6_MASK);
      push_transfer(1'b1, KERNEL_DATA0 + 12'(4 * w), data, 3'd2, 1'b0, ids[w]);
    end
    for (int w = 0; w < KERNEL_DATA_WORDS; w++) begin
      wait_transfer(ids[w], outcome, unused);
      check_response(outcome, RESPONSE_OKAY, $sformatf("KERNEL_DATA%0d write", w));
    end
  endtask

  task automatic check_staging(input int address, input logic garbage);
    for (int w = 0; w < KERNEL_DATA_WORDS; w++) begin
      check_register(KERNEL_DATA0 + 12'(4 * w), kernel_word(address, w, garbage));
    end
  endtask

  task automatic commit_kernel(input int address);
    logic [31:0] status;
    write_register(KERNEL_COMMIT, 32'(address) | (test_random() & ~KERNEL_COMMIT_MASK), RESPONSE_OKAY);
    poll_status(status_bit(STATUS_PENDING), '0, 0, 1000.0, "a commit to be acknowledged", status);
    check_register(KERNEL_COMMIT, 32'(address));
  endtask

  task automatic load_kernels(input int garbage_address);
    for (int k = 0; k < KERNELS; k++) begin
      stage_kernel(k, k == garbage_address);
      commit_kernel(k);
    end
  endtask

  task automatic enable_engine(input int tiles);
    logic [31:0] status;
    expect_idle_ready = 1'b0;
    write_register(CTRL, 32'h1 | (test_random() & 32'hFFFF_FFFE), RESPONSE_OKAY);
    open_scoreboard(tiles);
    poll_status(status_bit(STATUS_PENDING), '0, 0, 1000.0, "the enable to be acknowledged", status);
    poll_status(status_bit(STATUS_RUNNING), status_bit(STATUS_RUNNING), 0, 200.0, "RUNNING after an enable", status);
    if (status[STATUS_ENABLE] !== 1'b1 || status[STATUS_FRAME_ERROR] || status[STATUS_TAG_ERROR] ||
        status[31:STATUS_TILE_COUNT_LSB] != 0) begin
      fail($sformatf("STATUS %08x after an enable", status));
    end
    check_register(CTRL, 32'h1);
  endtask

  task automatic disable_engine();
    logic [31:0] status;
    write_register(CTRL, test_random() & 32'hFFFF_FFFE, RESPONSE_OKAY);
    poll_status(status_bit(STATUS_PENDING), '0, 16, 3.0 * CLOCKS_PER_TILE * period_ns, "the disable to be acknowledged", status);
    poll_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_BUSY), '0, 0, 200.0, "RUNNING and BUSY to clear", status);
    if (status[STATUS_ENABLE]) fail($sformatf("STATUS %08x after a disable", status));
    check_register(CTRL, '0);
    expect_idle_ready = 1'b1;
  endtask

  // Software waits for the frame on STATUS, then every word must be in
  task automatic wait_frame(input int tiles, input logic frame_error);
    logic [31:0] status;
    logic [31:0] done_value;
    done_value = 32'(tiles % 65536) << STATUS_TILE_COUNT_LSB;
    poll_status({16'hFFFF, 16'(status_bit(STATUS_BUSY))}, done_value, 32,
                (tiles + 2) * 4.0 * CLOCKS_PER_TILE * period_ns, $sformatf("TILE_COUNT %0d with BUSY 0", tiles), status);
    if (tiles_checked != tiles || expect_window != 0) begin
      fail($sformatf("STATUS shows %0d tiles done but %0d tiles and %0d words arrived", tiles, tiles_checked, expect_window));
    end
    if (status[STATUS_FRAME_ERROR] != frame_error || status[STATUS_TAG_ERROR]) begin
      fail($sformatf("STATUS %08x at the end of the frame, expected FRAME_ERROR %0b and TAG_ERROR 0", status, frame_error));
    end
  endtask

  task automatic wait_tiles(input int tiles);
    longint deadline;
    int budget;
    budget = (tiles - tiles_checked + 2) * 3 * CLOCKS_PER_TILE;
    deadline = core_cycle + longint'(budget);
    while (tiles_checked < tiles && core_cycle < deadline) @(posedge core_clk);
    if (tiles_checked < tiles) fail($sformatf("only %0d of %0d tiles arrived", tiles_checked, tiles));
  endtask

  task automatic short_run();
    enable_engine(1);
    start_source(1, 0);
    wait_frame(1, 1'b0);
    disable_engine();
  endtask

  task automatic setup(input string name);
    case_name = name;
    load_case();
    boot();
    configure();
  endtask

  // Runs

  task automatic run_case();
    setup(case_name);
    play_case();
  endtask

  // The loaded case's frame, with every kernel loaded first
  task automatic play_case();
    int tiles;
    tiles = case_tiles;
    load_kernels(-1);
    enable_engine(tiles);
    start_source(tiles, 0);
    wait_frame(tiles, 1'b0);
    disable_engine();
    if (source_stalls_early != 0 || source_stalls_late != 0) begin
      fail($sformatf("tile_tready fell with a slot free: %0d stall clocks in the first two tiles, %0d later stalls inside a tile",
                     source_stalls_early, source_stalls_late));
    end
  endtask

  // A tile of close margins after the saturated costs, without a reset, on new settings
  // and its zone's kernels
  task automatic play_margins();
    int zone;
    case_name = "margins";
    load_case();
    configure();
    zone = tile_zone(0);
    for (int k = 16 * zone; k < 16 * zone + 16; k++) begin
      stage_kernel(k, 1'b0);
      commit_kernel(k);
    end
    enable_engine(1);
    start_source(1, 0);
    wait_frame(1, 1'b0);
    disable_engine();
  endtask

  // Both ends of the confidence range (saturated costs, then close margins), then the
  // frame edge and the zones, after a single boot
  task automatic run_cases();
    setup("saturate");
    play_case();
    play_margins();
    foreach (PLAYED_CASES[i]) begin
      case_name = PLAYED_CASES[i];
      load_case();
      configure();
      play_case();
    end
  endtask

  task automatic run_workload();
    longint interval;
    run_case();
    if (tlast_cycles.size() >= 2) begin
      // Every tile after the first follows its predecessor with no gap
      for (int tile = 1; tile < tlast_cycles.size(); tile++) begin
        interval = tlast_cycles[tile] - tlast_cycles[tile - 1];
        if (interval != longint'(15360 * dfd_pkg::CLOCKS_PER_COLUMN)) begin
          fail($sformatf("tile %0d ended %0d clocks after tile %0d, expected %0d", tile, interval, tile - 1,
                         15360 * dfd_pkg::CLOCKS_PER_COLUMN));
        end
      end
      interval = tlast_cycles[tlast_cycles.size() - 1] - tlast_cycles[tlast_cycles.size() - 2];
      $display("FIGURE tile_cycles %0d", interval);
    end else begin
      fail("too few tiles for the tile_cycles figure");
    end
  endtask

  // A frame of three tiles with stalls at both ends, then a frame of late tiles. In the
  // second, tiles 1 and 2 are held at their last beat until the tile before has left, tile 2
  // one clock longer than tile 1, so that late tiles start on both clock parities. The first
  // frame's bottom windows are then in the upper-row memory, and the second frame's top
  // windows must not use them.
  task automatic run_stalls();
    int tiles;
    setup("workload");
    tiles = 3;
    load_kernels(-1);
    sink_mode = 1;
    enable_engine(tiles);
    start_source(tiles, 30);
    wait_frame(tiles, 1'b0);
    disable_engine();
    if (!sink_long_stall_done) fail("the 3,000-clock sink stall never happened");

    // Late tiles
    sink_mode = 0;
    enable_engine(tiles);
    start_source(tiles, 0);
    for (int tile = 1; tile < tiles; tile++) begin
      source_pause_tile = tile;
      source_pause_beat = BEATS_PER_TILE - 2;
      wait (source_paused);
      while (tiles_checked < tile) @(posedge core_clk);
      wait_core_cycles(LATE_TILE_CLOCKS + tile);
      source_paused = 1'b0;
    end
    wait_frame(tiles, 1'b0);
    disable_engine();
  endtask

  // Writes while running, and requests that meet
  task automatic run_config_while_running();
    int kernel;
    int tiles;
    int ids [4];
    int outcome;
    logic [31:0] unused;
    logic [31:0] status;
    setup("workload");
    tiles = 3;
    kernel = 16 * tile_zone(0) + 5;
    load_kernels(kernel);

    // Commit, then a staging write in the very next transfer
    stage_kernel(kernel, 1'b0);
    push_transfer(1'b1, KERNEL_COMMIT, 32'(kernel), 3'd2, 1'b1, ids[0]);
    push_transfer(1'b1, KERNEL_DATA0, kernel_word(kernel, 0, 1'b1), 3'd2, 1'b1, ids[1]);
    wait_transfer(ids[0], outcome, unused);
    check_response(outcome, RESPONSE_OKAY, "commit");
    wait_transfer(ids[1], outcome, unused);
    check_response(outcome, RESPONSE_ERROR, "KERNEL_DATA0 write right after a commit");
    poll_status(status_bit(STATUS_PENDING), '0, 0, 1000.0, "the commit to be acknowledged", status);
    check_staging(kernel, 1'b0);
    check_register(KERNEL_COMMIT, 32'(kernel));

    // Enable, then a configuration write at once
    expect_idle_ready = 1'b0;
    push_transfer(1'b1, CTRL, 32'h1, 3'd2, 1'b1, ids[0]);
    push_transfer(1'b1, CENTRE, ~case_centre, 3'd2, 1'b1, ids[1]);
    open_scoreboard(tiles);
    wait_transfer(ids[0], outcome, unused);
    check_response(outcome, RESPONSE_OKAY, "enable");
    wait_transfer(ids[1], outcome, unused);
    check_response(outcome, RESPONSE_ERROR, "CENTRE write right after an enable");
    poll_status(status_bit(STATUS_PENDING), '0, 0, 1000.0, "the enable to be acknowledged", status);
    start_source(tiles, 0);

    // Configuration and kernel writes while running
    wait_core_cycles(3000);
    for (int pass = 0; pass < 2; pass++) begin
      write_register(CENTRE, ~case_centre, RESPONSE_ERROR);
      write_register(ZONE0, ~case_zone[0], RESPONSE_ERROR);
      write_register(ZONE1, 32'h0, RESPONSE_ERROR);
      write_register(ZONE2, 32'h1, RESPONSE_ERROR);
      write_register(PENALTY, ~case_penalty, RESPONSE_ERROR);
      for (int w = 0; w < KERNEL_DATA_WORDS; w++) begin
        write_register(KERNEL_DATA0 + 12'(4 * w), kernel_word(kernel, w, 1'b1), RESPONSE_ERROR);
      end
      write_register(KERNEL_COMMIT, 32'(kernel ^ 1), RESPONSE_ERROR);
      write_register(CTRL, 32'h1, RESPONSE_OKAY);
      read_register(STATUS, status);
      if (status[STATUS_PENDING]) fail("a CTRL write of the value CTRL holds raised PENDING");
      check_configuration();
      check_staging(kernel, 1'b0);
      check_register(KERNEL_COMMIT, 32'(kernel));
      wait_tiles(1 + pass);
    end

    // Disable while the last tile runs, which holds PENDING until its words leave
    poll_status({16'hFFFF, 16'h0}, 32'(tiles - 1) << STATUS_TILE_COUNT_LSB, 32,
                3.0 * CLOCKS_PER_TILE * period_ns, "the last tile to start", status);
    write_register(CTRL, 32'h0, RESPONSE_OKAY);
    write_register(CTRL, 32'h1, RESPONSE_ERROR);
    write_register(CTRL, 32'h0, RESPONSE_ERROR);
    write_register(PENALTY, 32'h0, RESPONSE_ERROR);
    write_register(KERNEL_DATA0 + 12'h00C, 32'h0, RESPONSE_ERROR);
    write_register(KERNEL_COMMIT, 32'(kernel), RESPONSE_ERROR);
    read_register(STATUS, status);
    if (!status[STATUS_PENDING] || status[STATUS_ENABLE]) begin
      fail($sformatf("STATUS %08x while the disable waits, expected PENDING 1 and ENABLE 0", status));
    end
    poll_status(status_bit(STATUS_PENDING), '0, 16, 3.0 * CLOCKS_PER_TILE * period_ns, "the disable to be acknowledged", status);
    if (tiles_checked != tiles) fail($sformatf("%0d of %0d tiles arrived before the disable was acknowledged", tiles_checked, tiles));
    poll_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_BUSY), '0, 0, 200.0, "RUNNING and BUSY to clear", status);
    expect_idle_ready = 1'b1;
    check_configuration();
    write_register(PENALTY, case_penalty, RESPONSE_OKAY);
  endtask

  // Core reset in mid-commit and in mid-tile
  task automatic run_core_reset();
    int kernel;
    int id;
    int outcome;
    logic [31:0] unused;
    logic [31:0] status;
    setup("workload");
    kernel = 16 * tile_zone(0) + 7;
    load_kernels(kernel);

    // Mid-commit
    stage_kernel(kernel, 1'b0);
    push_transfer(1'b1, KERNEL_COMMIT, 32'(kernel), 3'd2, 1'b0, id);
    wait_transfer(id, outcome, unused);
    check_response(outcome, RESPONSE_OKAY, "commit");
    expect_idle_ready = 1'b0;
    fork
      core_reset_pulse(100);
    join_none
    check_core_reset_answers(kernel);
    wait (core_rst_n);
    wait_core_ready();
    check_configuration();
    check_staging(kernel, 1'b0);
    commit_kernel(kernel);

    // Garbage left in the staging buffer shows up if a reset replays the commit
    stage_kernel(kernel, 1'b1);

    // Mid-tile
    enable_engine(4);
    start_source(4, 0);
    wait_tiles(1);
    wait_core_cycles(5000);
    fork
      core_reset_pulse(200);
    join_none
    check_core_reset_answers(kernel);
    wait (core_rst_n);
    if (tiles_checked != 1) fail($sformatf("%0d tiles arrived before the core reset, expected 1", tiles_checked));
    wait_core_ready();
    check_configuration();
    check_staging(kernel, 1'b1);
    stop_source();

    enable_engine(2);
    start_source(2, 0);
    wait_frame(2, 1'b0);
    disable_engine();
  endtask

  task automatic check_core_reset_answers(input int kernel);
    logic [31:0] status;
    poll_status(status_bit(STATUS_CORE_RESET), status_bit(STATUS_CORE_RESET), 0, 200.0, "CORE_RESET", status);
    if (status[STATUS_ENABLE] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS %08x during a core reset, expected ENABLE and PENDING 0", status));
    end
    write_register(KERNEL_COMMIT, 32'(kernel), RESPONSE_ERROR);
    write_register(CTRL, 32'h1, RESPONSE_ERROR);
    read_register(STATUS, status);
    if (!status[STATUS_CORE_RESET]) fail("the core reset ended before its checks were done");
  endtask

  // Fabric reset in mid-commit and in mid-tile
  task automatic check_reset_values();
    logic [31:0] status;
    check_register(CTRL, '0);
    check_register(CENTRE, '0);
    check_register(ZONE0, '0);
    check_register(ZONE1, '0);
    check_register(ZONE2, '0);
    check_register(PENALTY, '0);
    for (int w = 0; w < KERNEL_DATA_WORDS; w++) check_register(KERNEL_DATA0 + 12'(4 * w), '0);
    check_register(KERNEL_COMMIT, '0);
    read_register(STATUS, status);
    if (status[2:0] != 3'b000) fail($sformatf("STATUS %08x after a fabric reset, expected ENABLE, PENDING and CORE_RESET 0", status));
  endtask

  int batch_ids[$];

  task automatic push_batch(input logic write, input logic [11:0] address, input logic [2:0] size);
    int id;
    push_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, id);
    batch_ids.push_back(id);
  endtask

  task automatic check_register_map();
    logic [31:0] status;
    logic [31:0] data;
    int outcome;
    check_reset_values();

    // Writable bits
    write_register(CTRL, 32'hFFFF_FFFE, RESPONSE_OKAY);
    read_register(STATUS, status);
    if (status[STATUS_PENDING]) fail("a CTRL write that keeps ENABLE at 0 raised PENDING");
    check_register(CTRL, '0);
    write_register(CENTRE, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(CENTRE, CENTRE_MASK);
    write_register(ZONE0, 32'hFFFF_FFFF, RESPONSE_OKAY);
    write_register(ZONE1, 32'hFFFF_FFFF, RESPONSE_OKAY);
    write_register(ZONE2, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ZONE0, ZONE_MASK);
    check_register(ZONE1, ZONE_MASK);
    check_register(ZONE2, ZONE_MASK);
    write_register(PENALTY, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(PENALTY, PENALTY_MASK);
    for (int w = 0; w < KERNEL_DATA_WORDS - 1; w++) begin
      data = test_random();
      write_register(KERNEL_DATA0 + 12'(4 * w), data, RESPONSE_OKAY);
      check_register(KERNEL_DATA0 + 12'(4 * w), data);
    end
    write_register(KERNEL_DATA0 + 12'h018, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(KERNEL_DATA0 + 12'h018, KERNEL_DATA6_MASK);

    // Transfers that get ERROR and change nothing, sent back to back so that
    // the master also cancels and reissues transfers behind an ERROR
    batch_ids.delete();
    push_batch(1'b1, STATUS, 3'd2);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        push_batch(1'b1, CENTRE, 3'(size));
        push_batch(1'b0, CENTRE, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      push_batch(1'b1, CENTRE + 12'(offset), 3'd2);
      push_batch(1'b0, STATUS + 12'(offset), 3'd2);
    end
    push_batch(1'b1, ZONE0 + 12'h1, 3'd0);
    foreach (UNLISTED[i]) begin
      push_batch(1'b1, UNLISTED[i], 3'd2);
      push_batch(1'b0, UNLISTED[i], 3'd2);
    end
    foreach (batch_ids[i]) begin
      wait_transfer(batch_ids[i], outcome, data);
      check_response(outcome, RESPONSE_ERROR, $sformatf("illegal transfer %0d of the batch", i));
    end
    check_register(CENTRE, CENTRE_MASK);
    check_register(ZONE0, ZONE_MASK);
  endtask

  task automatic run_fab_reset();
    int kernel;
    int id;
    int outcome;
    logic [31:0] unused;
    logic [31:0] status;
    case_name = "zones";
    load_case();
    boot();
    check_register_map();
    configure();
    kernel = 16 * tile_zone(0) + 9;
    load_kernels(-1);

    // Mid-commit
    stage_kernel(kernel, 1'b1);
    commit_kernel(kernel);
    stage_kernel(kernel, 1'b0);
    push_transfer(1'b1, KERNEL_COMMIT, 32'(kernel), 3'd2, 1'b0, id);
    wait_transfer(id, outcome, unused);
    check_response(outcome, RESPONSE_OKAY, "commit");
    fab_reset_pulse(6);
    check_reset_values();
    configure();
    stage_kernel(kernel, 1'b0);
    commit_kernel(kernel);

    // Mid-tile: tile 1 is in progress, so it finishes and tiles 2 and 3 are dropped.
    // The sink holds tile 1's first word. Two window rows fill the depth buffer, so within
    // 1,000 clocks (four window rows) the tile waits in its last pass. After the fabric
    // reset a commit of a garbage kernel for the tile's focus 3 is accepted. Kernels apply
    // from the next tile, so tile 1 must still come out as the case file has it. Whether the
    // commit is acknowledged before the tile leaves is for fab_reset_commit to judge.
    enable_engine(4);
    start_source(4, 0);
    wait_tiles(1);
    sink_hold = 1'b1;
    wait (depth_tvalid);
    wait_core_cycles(1000);
    expect_limit = 2;
    fab_reset_pulse(6);
    check_reset_values();
    kernel = 16 * tile_zone(1) + 12;
    stage_kernel(kernel, 1'b1);
    write_register(KERNEL_COMMIT, 32'(kernel), RESPONSE_OKAY);
    wait_core_cycles(500);
    if (tiles_checked != 1 || expect_window != 0) fail("tile 1 left while the sink held it");
    sink_hold = 1'b0;
    wait_tiles(2);
    poll_status(status_bit(STATUS_PENDING), '0, 8, 2000.0, "the commit to be acknowledged", status);
    check_register(KERNEL_COMMIT, 32'(kernel));
    wait_source_done();
    poll_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_BUSY), '0, 8, 2000.0, "the engine to go idle", status);
    expect_idle_ready = 1'b1;
    wait_core_cycles(2000);
    read_register(STATUS, status);
    if (status[STATUS_RUNNING] || status[STATUS_BUSY]) fail($sformatf("STATUS %08x, the engine took a tile after the fabric reset", status));
    if (tiles_checked != 2) fail($sformatf("%0d tiles arrived around the fabric reset, expected 2", tiles_checked));

    // Good kernel back
    stage_kernel(kernel, 1'b0);
    commit_kernel(kernel);

    configure();
    enable_engine(1);
    start_source(1, 0);
    wait_frame(1, 1'b0);
    disable_engine();
  endtask

  // Requests after a fabric reset alone
  //
  // Each case resets the fabric 1,000 clocks into a tile and writes an enable or a commit
  // later in that tile: in the first transfer after the reset, at a clock of its column
  // phase, or after its columns while the sink holds its last words. The request must stay
  // pending until the tile has left, and the tile after it must see the new kernel. The
  // commits swap kernel 45 between the workload's coefficients and zeros, which is what
  // the staging buffer holds after the reset.
  localparam int FAB_RESET_CLOCK = 1000;
  localparam int REQUEST_FIRST = 0;
  localparam int REQUEST_AFTER_COLUMNS = -1;
  localparam int REQUEST_CASES = 7;
  localparam logic REQUEST_COMMIT [REQUEST_CASES] = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
  localparam int REQUEST_CLOCK [REQUEST_CASES] = '{1500, REQUEST_AFTER_COLUMNS, REQUEST_FIRST, 3000, 7700, 15000,
                                                   REQUEST_AFTER_COLUMNS};
  localparam int HOLD_WINDOW = 200;
  localparam int HOLD_CLOCK = CLOCKS_PER_TILE + 600;
  localparam int HOLD_READS = 30;

  task automatic request_after_fab_reset(input logic commit, input int moment, input int kernel);
    int id;
    int outcome;
    int offset;
    int reads;
    longint tile_start;
    longint clock;
    logic hold;
    logic [31:0] unused;
    logic [31:0] status;
    string what;
    hold = moment == REQUEST_AFTER_COLUMNS;
    wait (source_done);
    tile_start = source_last_cycle;
    while (core_cycle < tile_start + longint'(FAB_RESET_CLOCK)) @(posedge core_clk);

    fork
      fab_reset_pulse(4);
    join_none
    wait (!ahb_hresetn);
    wait_fab_cycles(1);

    // Kernels as software will know them after the commit
    if (commit) begin
      case_name = case_cleared_kernel == kernel ? "workload" : "cleared_kernel";
      load_case();
    end

    // Staging or configuration first, then the request
    if (moment == REQUEST_FIRST) begin
      if (case_cleared_kernel != kernel) fail("a commit in the first transfer can only write the staging buffer's reset value");
      push_transfer(1'b1, KERNEL_COMMIT, 32'(kernel), 3'd2, 1'b1, id);
    end else begin
      if (!commit) configure();
      else if (case_cleared_kernel == kernel) check_staging(kernel, 1'b0);
      else stage_kernel(kernel, 1'b0);
      if (hold) begin
        while (tiles_checked == 0 && expect_window < HOLD_WINDOW) @(posedge core_clk);
        sink_hold = 1'b1;
        while (core_cycle < tile_start + longint'(HOLD_CLOCK)) @(posedge core_clk);
      end else begin
        if (core_cycle > tile_start + longint'(moment)) fail($sformatf("the request missed tile clock %0d", moment));
        while (core_cycle < tile_start + longint'(moment)) @(posedge core_clk);
      end
      push_transfer(1'b1, commit ? KERNEL_COMMIT : CTRL, commit ? 32'(kernel) : 32'h1, 3'd2, 1'b1, id);
    end
    wait_accepted(id);
    clock = core_cycle - tile_start;
    offset = transfer_edge[id] - hresetn_high_edge;
    what = $sformatf("%s in fab cycle %0d after the fabric reset, tile clock %0d", commit ? "commit" : "enable", offset, clock);
    if (hold) what = {what, " with the sink holding the last words"};
    note(what);
    wait_transfer(id, outcome, unused);
    check_response(outcome, RESPONSE_OKAY, what);
    if (moment == REQUEST_FIRST && offset != 1) fail($sformatf("%s: not the first transfer", what));

    // PENDING until the tile has left
    status = status_bit(STATUS_PENDING);
    reads = 0;
    while (status[STATUS_PENDING] && core_cycle < tile_start + longint'(3 * CLOCKS_PER_TILE)) begin
      read_register(STATUS, status);
      reads++;
      if (!status[STATUS_PENDING] && tiles_checked == 0) begin
        fail($sformatf("%s: PENDING read 0 with %0d of the tile's %0d depth words still to leave", what,
                       WINDOWS_PER_TILE - expect_window, WINDOWS_PER_TILE));
      end
      if (hold && reads == HOLD_READS) sink_hold = 1'b0;
      wait_fab_cycles(4);
    end
    sink_hold = 1'b0;
    if (status[STATUS_PENDING]) fail($sformatf("%s: never acknowledged", what));
    wait_tiles(1);

    // Then the request is done, and the next tile starts on it
    if (commit) begin
      check_register(KERNEL_COMMIT, 32'(kernel));
      poll_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_BUSY), '0, 0, 500.0, "the engine to go idle", status);
      configure();
      enable_engine(1);
    end else begin
      poll_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_BUSY), status_bit(STATUS_RUNNING), 0, 500.0,
                  "RUNNING with BUSY 0", status);
      if (!status[STATUS_ENABLE] || status[STATUS_FRAME_ERROR] || status[STATUS_TAG_ERROR] ||
          status[31:STATUS_TILE_COUNT_LSB] != 0) begin
        fail($sformatf("%s: STATUS %08x once the tile had left, expected ENABLE 1, errors 0 and TILE_COUNT 0", what, status));
      end
      check_register(CTRL, 32'h1);
      open_scoreboard(1);
    end
    start_source(1, 0);
  endtask

  task automatic run_fab_reset_commit();
    int kernel;
    case_name = "cleared_kernel";
    load_case();
    kernel = case_cleared_kernel;
    setup("workload");
    load_kernels(-1);
    enable_engine(1);
    start_source(1, 0);
    for (int i = 0; i < REQUEST_CASES; i++) request_after_fab_reset(REQUEST_COMMIT[i], REQUEST_CLOCK[i], kernel);
    wait_frame(1, 1'b0);
    disable_engine();
  endtask

  // First transfers after each reset
  task automatic run_reset_first_cycle();
    int kernel;
    int ids [3];
    int outcome;
    logic [31:0] data;
    logic [31:0] status;
    logic seen;
    setup("workload");
    kernel = 16 * tile_zone(0) + 11;
    load_kernels(-1);

    // Fabric reset, then a write and a read
    fork
      fab_reset_pulse(5);
    join_none
    wait (!ahb_hresetn);
    wait_fab_cycles(1);
    push_transfer(1'b1, CENTRE, case_centre, 3'd2, 1'b1, ids[0]);
    push_transfer(1'b0, CENTRE, '0, 3'd2, 1'b1, ids[1]);
    wait_transfer(ids[0], outcome, data);
    check_response(outcome, RESPONSE_OKAY, "first write after a fabric reset");
    if (transfer_edge[ids[0]] != hresetn_high_edge + 1) begin
      fail($sformatf("the first write went out %0d edges after ahb_hresetn was sampled high", transfer_edge[ids[0]] - hresetn_high_edge));
    end
    wait_transfer(ids[1], outcome, data);
    check_response(outcome, RESPONSE_OKAY, "first read after a fabric reset");
    if (data != case_centre) fail($sformatf("CENTRE reads %08x after the first write, expected %08x", data, case_centre));

    // Fabric reset, then a read, a write and a read
    fork
      fab_reset_pulse(4);
    join_none
    wait (!ahb_hresetn);
    wait_fab_cycles(1);
    push_transfer(1'b0, CENTRE, '0, 3'd2, 1'b1, ids[0]);
    push_transfer(1'b1, ZONE0, case_zone[0], 3'd2, 1'b1, ids[1]);
    push_transfer(1'b0, ZONE0, '0, 3'd2, 1'b1, ids[2]);
    wait_transfer(ids[0], outcome, data);
    check_response(outcome, RESPONSE_OKAY, "first read after a fabric reset");
    if (data != '0) fail($sformatf("CENTRE reads %08x in the first cycle after a fabric reset, expected 0", data));
    if (transfer_edge[ids[0]] != hresetn_high_edge + 1) begin
      fail($sformatf("the first read went out %0d edges after ahb_hresetn was sampled high", transfer_edge[ids[0]] - hresetn_high_edge));
    end
    wait_transfer(ids[1], outcome, data);
    check_response(outcome, RESPONSE_OKAY, "second transfer after a fabric reset");
    wait_transfer(ids[2], outcome, data);
    check_response(outcome, RESPONSE_OKAY, "third transfer after a fabric reset");
    if (data != (case_zone[0] & ZONE_MASK)) fail($sformatf("ZONE0 reads %08x, expected %08x", data, case_zone[0] & ZONE_MASK));

    // Fabric reset, then STATUS at once: the core's first snapshot is still on its way, so
    // the register shows its reset value
    fork
      fab_reset_pulse(4);
    join_none
    wait (!ahb_hresetn);
    wait_fab_cycles(1);
    push_transfer(1'b0, STATUS, '0, 3'd2, 1'b1, ids[0]);
    wait_transfer(ids[0], outcome, data);
    check_response(outcome, RESPONSE_OKAY, "first STATUS read after a fabric reset");
    if (data != '0) fail($sformatf("STATUS reads %08x in the first cycle after a fabric reset, expected 0", data));
    configure();

    // Core reset, then a commit as soon as CORE_RESET reads 0
    stage_kernel(kernel, 1'b1);
    commit_kernel(kernel);
    stage_kernel(kernel, 1'b0);
    expect_idle_ready = 1'b0;
    fork
      core_reset_pulse(40);
    join_none
    seen = 1'b0;
    status = status_bit(STATUS_CORE_RESET);
    for (int reads = 0; reads < 200 && (!seen || status[STATUS_CORE_RESET]); reads++) begin
      read_register(STATUS, status);
      if (status[STATUS_CORE_RESET]) seen = 1'b1;
    end
    if (!seen || status[STATUS_CORE_RESET]) fail("STATUS.CORE_RESET did not rise and fall around a core reset");
    write_register(KERNEL_COMMIT, 32'(kernel), RESPONSE_OKAY);
    poll_status(status_bit(STATUS_PENDING), '0, 0, 1000.0, "the first commit after a core reset", status);

    // Core reset, then an enable as soon as CORE_RESET reads 0
    fork
      core_reset_pulse(40);
    join_none
    seen = 1'b0;
    status = status_bit(STATUS_CORE_RESET);
    for (int reads = 0; reads < 200 && (!seen || status[STATUS_CORE_RESET]); reads++) begin
      read_register(STATUS, status);
      if (status[STATUS_CORE_RESET]) seen = 1'b1;
    end
    if (!seen || status[STATUS_CORE_RESET]) fail("STATUS.CORE_RESET did not rise and fall around a core reset");
    write_register(CTRL, 32'h1, RESPONSE_OKAY);
    open_scoreboard(1);
    poll_status(status_bit(STATUS_PENDING), '0, 0, 1000.0, "the first enable after a core reset", status);
    if (!status[STATUS_ENABLE]) fail($sformatf("STATUS %08x after the first enable", status));
    start_source(1, 0);
    wait_frame(1, 1'b0);
    disable_engine();
  endtask

  // Minimum-length resets across the enable and commit handshakes
  task automatic apply_minimum_reset(input int kind);
    case (kind)
      RESET_CORE: core_reset_pulse(16);
      RESET_FAB: fab_reset_pulse(4);
      RESET_BOTH: begin
        fork
          core_reset_pulse(16);
          fab_reset_pulse(4);
        join
      end
      default: fail("unknown reset kind");
    endcase
  endtask

  task automatic recover_from_reset(input int kind);
    logic [31:0] status;
    if (kind != RESET_FAB) wait_core_ready();
    if (kind != RESET_CORE) configure();
    check_register(CTRL, '0);
    read_register(STATUS, status);
    if (status[STATUS_ENABLE] || status[STATUS_PENDING]) begin
      fail($sformatf("STATUS %08x after recovery, expected ENABLE and PENDING 0", status));
    end
    expect_idle_ready = 1'b1;
  endtask

  task automatic measure_handshake(input logic [11:0] address, input logic [31:0] data, output int span);
    int id;
    int read_id;
    int outcome;
    logic [31:0] status;
    push_transfer(1'b1, address, data, 3'd2, 1'b1, id);
    wait_transfer(id, outcome, status);
    check_response(outcome, RESPONSE_OKAY, "request");
    status = status_bit(STATUS_PENDING);
    for (int reads = 0; reads < 100 && status[STATUS_PENDING]; reads++) begin
      push_transfer(1'b0, STATUS, '0, 3'd2, 1'b1, read_id);
      wait_transfer(read_id, outcome, status);
    end
    span = transfer_edge[read_id] - transfer_edge[id];
  endtask

  // One reset on a request in flight, then recovery as software would do it
  task automatic hit_request(input int kind, input logic commit, input int offset, input int kernel);
    int id;
    int outcome;
    logic [31:0] unused;
    expect_idle_ready = 1'b0;
    if (commit) stage_kernel(kernel, 1'b0);
    push_transfer(1'b1, commit ? KERNEL_COMMIT : CTRL, commit ? 32'(kernel) : 32'h1, 3'd2, 1'b1, id);
    wait_accepted(id);
    wait_fab_cycles(offset);
    apply_minimum_reset(kind);
    wait_transfer(id, outcome, unused);
    if (outcome != RESPONSE_OKAY && outcome != RESPONSE_LOST) begin
      fail($sformatf("%s before a reset answered %s", commit ? "commit" : "enable", response_name(outcome)));
    end
    recover_from_reset(kind);
    if (commit) begin
      if (kind != RESET_CORE) stage_kernel(kernel, 1'b0);
      commit_kernel(kernel);
      stage_kernel(kernel, 1'b1);
    end
  endtask

  // A one-tile run follows each reset kind at each offset, after one hit on an
  // enable and one on a commit. +offsets=even and +offsets=odd split the sweep
  // into two runs that each fit the time budget.
  task automatic run_reset_min();
    int kernel;
    int enable_span;
    int commit_span;
    int first;
    int step;
    setup("zones");
    kernel = 16 * tile_zone(0) + 13;
    load_kernels(-1);

    measure_handshake(CTRL, 32'h1, enable_span);
    disable_engine();
    stage_kernel(kernel, 1'b0);
    measure_handshake(KERNEL_COMMIT, 32'(kernel), commit_span);
    stage_kernel(kernel, 1'b1);
    case (offset_set)
      "all": begin
        first = 0;
        step = 1;
      end
      "even": begin
        first = 0;
        step = 2;
      end
      "odd": begin
        first = 1;
        step = 2;
      end
      default: begin
        fail($sformatf("+offsets=%s, expected all, even or odd", offset_set));
        return;
      end
    endcase
    note($sformatf("handshakes: enable %0d fab cycles, commit %0d fab cycles, offsets from %0d in steps of %0d",
                   enable_span, commit_span, first, step));

    for (int offset = first; offset <= commit_span + 1 || offset <= enable_span + 1; offset += step) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (offset <= enable_span + 1) hit_request(kind, 1'b0, offset, kernel);
        if (offset <= commit_span + 1) hit_request(kind, 1'b1, offset, kernel);
        short_run();
      end
    end
  endtask

  // Core reset after beat 700, then frames with misplaced flags
  task automatic run_realign();
    logic [31:0] status;
    setup("workload");
    load_kernels(-1);

    enable_engine(2);
    start_source(2, 0);
    source_pause_tile = 1;
    source_pause_beat = 700;
    wait (source_paused);
    fork
      core_reset_pulse(40);
    join_none
    while (core_reset_edges <= RESET_SETTLE) @(posedge core_clk);
    source_paused = 1'b0;
    wait (core_rst_n);
    wait_core_ready();
    enable_engine(2);
    if (source_done || source_tile != 1) note("the rest of the cut tile had gone before the enable");
    wait_source_done();
    wait_fab_cycles(20);
    read_register(STATUS, status);
    if (status[STATUS_FRAME_ERROR] || status[31:STATUS_TILE_COUNT_LSB] != 0) begin
      fail($sformatf("STATUS %08x after the rest of the cut tile was discarded", status));
    end

    // Frame with tile_tlast in the wrong place in tile 1
    start_source(2, 0);
    source_pause_tile = 0;
    source_pause_beat = BEATS_PER_TILE - 1;
    source_extra_last_tile = 1;
    source_extra_last_beat = 639;
    source_missing_last_tile = 1;
    wait (source_paused);
    wait_fab_cycles(20);
    read_register(STATUS, status);
    if (status[STATUS_FRAME_ERROR]) fail("FRAME_ERROR set by a tile with correct flags");
    source_paused = 1'b0;
    wait_frame(2, 1'b1);
    disable_engine();

    // Frame with a stray tile_tuser
    enable_engine(1);
    start_source(1, 0);
    source_stray_user_tile = 0;
    source_stray_user_beat = 900;
    wait_frame(1, 1'b1);
    disable_engine();
  endtask

  // Tile slot hand-over
  //
  // Each trial sends tiles (0, 0) and (1, 0) back to back, then lets a disable or a
  // minimum-length fabric reset take effect at a fab_clk edge inside one chosen core cycle
  // near the end of tile (0, 0). The offset counts from CLOCKS_PER_TILE after the clock that
  // took tile (0, 0)'s last beat and steps by one clock from trial to trial, with no core
  // reset in between, so that slot state left by one trial meets the next. After each trial a
  // new frame of two tiles must go in back to back and come out alone and in order.
  // +handover=disable or +handover=fab_reset runs one of the two sweeps.
  localparam int HANDOVER_DISABLE = 0;
  localparam int HANDOVER_FAB_RESET = 1;
  localparam int HANDOVER_FIRST = -18;
  localparam int HANDOVER_LAST = 6;
  localparam int HANDOVER_OFFSETS = HANDOVER_LAST - HANDOVER_FIRST + 1;
  localparam int HANDOVER_SPARE = 6;
  localparam real HANDOVER_MARGIN_NS = 0.1;
  localparam real FAB_PERIOD_NS = 2.0;
  localparam int FAB_RESET_CYCLES = 4;

  // Valid between core edges, once the edge's processes have run
  function automatic realtime core_edge_time(input longint cycle);
    return last_core_edge + real'(cycle - (core_cycle - 1)) * period_ns;
  endfunction

  function automatic realtime fab_edge_after(input realtime moment);
    return fab_phase_ns + FAB_PERIOD_NS * $ceil((moment - fab_phase_ns) / FAB_PERIOD_NS);
  endfunction

  function automatic string request_name(input int request);
    return request == HANDOVER_DISABLE ? "disable" : "fabric reset";
  endfunction

  task automatic handover_trial(input int request, input int offset, output int tiles_out);
    int delay;
    int id;
    int outcome;
    int issue_edge;
    longint last_beat;
    longint frame_end;
    realtime cycle_ns;
    realtime effect_ns;
    realtime fall_ns;
    logic [31:0] unused;
    logic [31:0] status;
    string what;
    string fate;

    enable_engine(2);

    // fab_clk edges fall in four core cycles of nine, so the source starts up to eight clocks
    // late, until one lies inside the target cycle and clear of both its core edges
    @(negedge core_clk);
    for (delay = 0; delay < 9; delay++) begin
      last_beat = core_cycle + longint'(delay) + longint'(BEATS_PER_TILE);
      cycle_ns = core_edge_time(last_beat + longint'(CLOCKS_PER_TILE) + longint'(offset));
      effect_ns = fab_edge_after(cycle_ns + HANDOVER_MARGIN_NS);
      if (effect_ns <= cycle_ns + period_ns - HANDOVER_MARGIN_NS) break;
    end
    what = $sformatf("%s at offset %0d", request_name(request), offset);
    if (delay == 9) fail($sformatf("%s: no fab_clk edge inside the target cycle", what));
    repeat (delay) @(negedge core_clk);
    start_source(2, 0);
    while (source_tile == 0) @(posedge core_clk);
    if (source_last_cycle != last_beat) begin
      fail($sformatf("%s: tile (0, 0)'s last beat went in at clock %0d, expected %0d", what, source_last_cycle, last_beat));
    end

    // Disable: accepted at edge A and in effect at A + 2, with A two edges after the push
    if (request == HANDOVER_DISABLE) begin
      while ($realtime < effect_ns - 3.5 * FAB_PERIOD_NS) @(negedge fab_clk);
      if (transfer_queue.size() != 0 || address_busy || data_kind != PHASE_QUIET) fail($sformatf("%s: the bus is busy", what));
      issue_edge = master_edge;
      push_transfer(1'b1, CTRL, test_random() & 32'hFFFF_FFFE, 3'd2, 1'b1, id);
      wait_accepted(id);
      if (transfer_edge[id] != issue_edge + 2) begin
        fail($sformatf("%s: the write went out %0d edges after the push", what, transfer_edge[id] - issue_edge));
      end
      wait_transfer(id, outcome, unused);
      check_response(outcome, RESPONSE_OKAY, what);
      poll_status(status_bit(STATUS_PENDING), '0, 16, 3.0 * CLOCKS_PER_TILE * period_ns, $sformatf("the %s to be acknowledged", what),
                  status);
      if (tiles_checked == 0 || expect_window != 0) begin
        fail($sformatf("%s: PENDING read 0 with %0d tiles and %0d words out", what, tiles_checked, expect_window));
      end

    // Fabric reset: ahb_hresetn falls at edge R and is first sampled low at R + 1
    end else begin
      while ($realtime < effect_ns - 2.5 * FAB_PERIOD_NS) @(negedge fab_clk);
      fork
        fab_reset_pulse(FAB_RESET_CYCLES);
      join_none
      wait (!ahb_hresetn);
      fall_ns = effect_ns - FAB_PERIOD_NS;
      if ($realtime < fall_ns - 0.001 || $realtime > fall_ns + 0.001) begin
        fail($sformatf("%s: ahb_hresetn fell at %0.3f ns, expected %0.3f ns", what, $realtime, fall_ns));
      end
      wait (ahb_hresetn);
      wait_tiles(1);
      poll_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_BUSY), '0, 16, 3.0 * CLOCKS_PER_TILE * period_ns,
                  $sformatf("the engine to go idle after the %s", what), status);
      configure();
    end

    poll_status(status_bit(STATUS_RUNNING) | status_bit(STATUS_BUSY), '0, 0, 200.0, "RUNNING and BUSY to clear", status);
    check_register(CTRL, '0);
    expect_idle_ready = 1'b1;
    tiles_out = tiles_checked;
    if (expect_window != 0) fail($sformatf("%s: tile %0d stopped after %0d words", what, tiles_checked, expect_window));
    if (tiles_out == 1) fate = "dropped";
    else fate = "kept";
    note($sformatf("%s, in core cycle %0d after tile (0, 0)'s last beat: tile (1, 0) %s", what, CLOCKS_PER_TILE + offset, fate));

    // New frame
    enable_engine(2);
    @(negedge core_clk);
    frame_end = core_cycle + longint'(2 * BEATS_PER_TILE);
    start_source(2, 0);
    while (!source_done && source_stalls_early == 0) @(posedge core_clk);
    if (!source_done) begin
      fail($sformatf("after the %s: tile_tready was low for beat %0d of the new frame's tile %0d", what, source_beat, source_tile));
    end
    wait_source_done();
    if (source_last_cycle != frame_end) begin
      fail($sformatf("after the %s: the new frame's two tiles took %0d clocks to go in, expected %0d", what,
                     source_last_cycle - frame_end + longint'(2 * BEATS_PER_TILE), 2 * BEATS_PER_TILE));
    end
    wait_frame(2, 1'b0);
    disable_engine();
  endtask

  task automatic sweep_handover(input int request);
    int tiles_out;
    int last_dropped;
    int first_kept;
    int reach;
    last_dropped = HANDOVER_FIRST - 1;
    first_kept = HANDOVER_LAST + 1;
    for (int offset = HANDOVER_FIRST; offset <= HANDOVER_LAST; offset++) begin
      handover_trial(request, offset, tiles_out);
      if (tiles_out == 1) last_dropped = offset;
      else if (first_kept > HANDOVER_LAST) first_kept = offset;
    end
    note($sformatf("%s: tile (1, 0) dropped up to offset %0d and kept from offset %0d", request_name(request), last_dropped, first_kept));

    // The last offset that drops tile (1, 0) is the hand-over itself
    if (last_dropped + 1 != first_kept) begin
      fail($sformatf("%s: tile (1, 0) kept at offset %0d but dropped at offset %0d", request_name(request), first_kept, last_dropped));
    end

    // A fabric reset drops for its whole length, so the sweep also reaches that far before the hand-over
    reach = request == HANDOVER_FAB_RESET ? int'($floor(FAB_RESET_CYCLES * FAB_PERIOD_NS / period_ns)) : 0;
    if (last_dropped - reach < HANDOVER_FIRST + HANDOVER_SPARE || last_dropped > HANDOVER_LAST - HANDOVER_SPARE) begin
      fail($sformatf("%s: offsets %0d to %0d around the hand-over are not %0d clocks inside the sweep", request_name(request),
                     last_dropped - reach, last_dropped, HANDOVER_SPARE));
    end
  endtask

  task automatic run_slot_handover();
    if (handover_set != "both" && handover_set != "disable" && handover_set != "fab_reset") begin
      fail($sformatf("+handover=%s, expected both, disable or fab_reset", handover_set));
      return;
    end
    setup("workload");
    load_kernels(-1);
    if (handover_set != "fab_reset") sweep_handover(HANDOVER_DISABLE);
    if (handover_set != "disable") sweep_handover(HANDOVER_FAB_RESET);
  endtask

  // Run processes
  //
  // Each run sits in its own process so that the build compiles them as
  // separate functions.
  localparam int RUN_NONE = 0;
  localparam int RUN_WORKLOAD = 1;
  localparam int RUN_STALLS = 2;
  localparam int RUN_CONFIG_WHILE_RUNNING = 3;
  localparam int RUN_CORE_RESET = 4;
  localparam int RUN_FAB_RESET = 5;
  localparam int RUN_RESET_FIRST_CYCLE = 6;
  localparam int RUN_RESET_MIN = 7;
  localparam int RUN_REALIGN = 8;
  localparam int RUN_CASE = 9;
  localparam int RUN_CASES = 10;
  localparam int RUN_FAB_RESET_COMMIT = 12;
  localparam int RUN_SLOT_HANDOVER = 13;

  int active_run = RUN_NONE;

  always begin
    wait (active_run == RUN_WORKLOAD);
    run_workload();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_STALLS);
    run_stalls();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_CONFIG_WHILE_RUNNING);
    run_config_while_running();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_CORE_RESET);
    run_core_reset();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_FAB_RESET);
    run_fab_reset();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_RESET_FIRST_CYCLE);
    run_reset_first_cycle();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_RESET_MIN);
    run_reset_min();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_REALIGN);
    run_realign();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_CASE);
    run_case();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_CASES);
    run_cases();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_FAB_RESET_COMMIT);
    run_fab_reset_commit();
    active_run = RUN_NONE;
  end

  always begin
    wait (active_run == RUN_SLOT_HANDOVER);
    run_slot_handover();
    active_run = RUN_NONE;
  end

  // Main
  real watchdog_ns;

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic drive_core_clock();
    real high_ns;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  endtask

  task automatic drive_fab_clock();
    #(fab_phase_ns);
    forever begin
      fab_clk = 1'b1;
      #(1.0);
      fab_clk = 1'b0;
      #(1.0);
    end
  endtask

  initial begin
    int tile_budget;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("offsets=%s", offset_set)) offset_set = "all";
    if (!$value$plusargs("handover=%s", handover_set)) handover_set = "both";
    case_name = test_name;

    // Fabric clock phase: never a whole number of core periods, and new for every seed
    fab_phase_ns = 0.1 + 0.001 * real'((seed * 32'd7919) % 32'd1777);
    if (fab_phase_ns - period_ns * $floor(fab_phase_ns / period_ns) < 0.01) fab_phase_ns += 0.137;

    case (test_name)
      "cases", "frame_edge": tile_budget = 60;
      "reset_min": tile_budget = 80;
      "slot_handover": tile_budget = 3 * 2 * HANDOVER_OFFSETS;
      default: tile_budget = 16;
    endcase
    watchdog_ns = tile_budget * 2.0 * CLOCKS_PER_TILE * period_ns + 50000.0;

    $display("run %s, seed %0d, core period %0.3f ns, fabric phase %0.3f ns", test_name, seed, period_ns, fab_phase_ns);
    fork
      drive_core_clock();
      drive_fab_clock();
      watchdog();
    join_none

    case (test_name)
      "workload": active_run = RUN_WORKLOAD;
      "stalls": active_run = RUN_STALLS;
      "config_while_running": active_run = RUN_CONFIG_WHILE_RUNNING;
      "core_reset": active_run = RUN_CORE_RESET;
      "fab_reset": active_run = RUN_FAB_RESET;
      "reset_first_cycle": active_run = RUN_RESET_FIRST_CYCLE;
      "reset_min": active_run = RUN_RESET_MIN;
      "realign": active_run = RUN_REALIGN;
      "cases": active_run = RUN_CASES;
      "fab_reset_commit": active_run = RUN_FAB_RESET_COMMIT;
      "slot_handover": active_run = RUN_SLOT_HANDOVER;
      default: active_run = RUN_CASE;
    endcase
    wait (active_run == RUN_NONE);

    wait_core_cycles(200);
    note($sformatf("%0d depth words checked", words_checked));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
