// Kernel store: all 64 kernels in one SRAM, the pass's kernel in a register
//
// Kernel beats 0 to 2 wait in the assembly register, and beat 3 writes the whole word at the
// beat's address. The first column of a pass reads this slice's kernel, which is loaded into
// the kernel register one clock after the read. The register changes one clock after that
// column reaches the window stage, when the previous pass's last column has left it and the
// first output column (x = 4) is still at least three clocks away.
module dfd_slice_kernel_store
  import dfd_pkg::*;
#(
    localparam int ADDRESS_BITS = $clog2(KERNELS)
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        scan_en,
    input  logic [1:0]                  slice_id,

    input  logic                        beat_valid,
    input  logic [1:0]                  beat_index,
    input  logic [ADDRESS_BITS-1:0]     beat_address,
    input  logic [KERNEL_BEAT_BITS-1:0] beat_data,

    input  logic                        pass_start,
    input  logic [1:0]                  pass,
    input  logic [1:0]                  zone,

    output logic [KERNEL_BITS-1:0]      kernel
);

  localparam int BEATS = KERNEL_BITS / KERNEL_BEAT_BITS;
  localparam int WORD_BITS = 256;

  // Beat assembly
  logic [BEATS-2:0][KERNEL_BEAT_BITS-1:0] assembly;

  for (genvar beat = 0; beat < BEATS - 1; beat++) begin : g_beat
    logic beat_clk;
    logic [KERNEL_BEAT_BITS-1:0] part;

    dfd_clock_gate u_gate (
        .clk      (clk),
        .enable   (beat_valid && beat_index == 2'(beat)),
        .scan_en  (scan_en),
        .gated_clk(beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      part <= beat_data;
    end

    assign assembly[beat] = part;
  end

  // Kernel memory
  logic write;
  logic [ADDRESS_BITS-1:0] address;
  logic [WORD_BITS-1:0] write_word;
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_BITS-1:0] read_word;
  // verilator lint_on UNUSEDSIGNAL

  assign write = beat_valid && beat_index == 2'(BEATS - 1);
  assign address = write ? beat_address : {zone, pass, slice_id};
  assign write_word = WORD_BITS'({beat_data, assembly});

  dfd_sram_64x256 u_memory (
      .clk       (clk),
      .enable    (write || pass_start),
      .write     (write),
      .address   (address),
      .write_data(write_word),
      .read_data (read_word)
  );

  // Kernel register
  logic load;
  logic kernel_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= pass_start;
    end
  end

  dfd_clock_gate u_kernel_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    kernel <= read_word[KERNEL_BITS-1:0];
  end

endmodule
