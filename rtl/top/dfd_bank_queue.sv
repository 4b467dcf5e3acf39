// One tile bank: SRAM, write queue and read word window
//
// A read from the column reader always takes the port. A beat from the write bus goes
// straight into the SRAM when the port is free and nothing is queued, and otherwise
// waits in a two-entry queue, so writes keep their order. Every read word is kept with
// the top byte of the word before it, which is enough to pick out a pixel that
// straddles the two.
module dfd_bank_queue (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        pin_rst_n,
    input  logic        scan_en,
    input  logic        read_request,
    input  logic [7:0]  read_address,
    input  logic        write_request,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    output logic [71:0] window
);

  logic        read_pending;
  logic        read_done;
  logic [7:0]  pending_address;
  logic [1:0]  count;
  logic        head;
  logic        tail;
  logic        queued;
  logic        write_now;
  logic        push;
  logic        pop;
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        window_clk;
  logic [63:0] word;
  logic [7:0]  previous_top;

  // Read request, registered at the bank
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_done <= read_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    pending_address <= read_address;
  end

  // Port arbitration
  assign queued = count != 2'd0;
  assign write_now = !read_pending && (queued || write_request);
  assign push = write_request && (queued || read_pending);
  assign pop = write_now && queued;
  assign tail = head ^ count[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      count <= '0;
      head <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      head <= head ^ pop;
    end
  end

  // Queue entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clk;
    logic [7:0]  address;
    logic [63:0] data;

    dfd_clock_gate u_entry_gate (
        .clk      (core_clk),
        .enable   (push && tail == 1'(entry)),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= write_address;
      data <= write_data;
    end
  end

  // SRAM
  assign sram_enable = read_pending || write_now;
  assign sram_address = read_pending ? pending_address
                      : !queued ? write_address
                      : head ? g_entry[1].address
                      : g_entry[0].address;
  assign sram_write_data = ({64{!queued}} & write_data)
                         | ({64{queued && head}} & g_entry[1].data)
                         | ({64{queued && !head}} & g_entry[0].data);

  dfd_sram_256x64 u_sram (
      .clk       (core_clk),
      .enable    (sram_enable),
      .write     (write_now),
      .address   (sram_address),
      .write_data(sram_write_data),
      .read_data (sram_read_data)
  );

  // Word window
  dfd_clock_gate u_window_gate (
      .clk      (core_clk),
      .enable   (read_done),
      .scan_en  (scan_en),
      .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    word <= sram_read_data;
    previous_top <= word[63:56];
  end

  assign window = {word, previous_top};

  // Checks only once core_rst_n has been released at the pin, because before the reset
  // reaches them, gate-level runs hold random state
  always_ff @(posedge core_clk) begin
    if (core_rst_n && pin_rst_n) begin
      assert (!(push && !pop && count == 2'd2));
    end
  end

endmodule
