// Depth output: the 32-word depth buffer and the depth stream port registers
//
// Words from the selector are written in order into a clock-gated register file and read out
// into the port registers, which depth_tready loads directly so that a stall neither repeats
// nor drops a word. res_valid has no back-pressure, because the column source reserves buffer
// room before it starts the last pass of a window row. Every handshake is reported back as
// word_sent for that reservation, and as tile_sent with depth_tlast.
module dfd_depth_output
  import dfd_pkg::*;
(
    input  logic                  core_clk,
    input  logic                  core_rst_n,
    input  logic                  pin_rst_n,
    input  logic                  scan_en,

    input  logic                  res_valid,
    input  logic [DEPTH_BITS-1:0] res_data,
    input  logic                  res_last,

    output logic [DEPTH_BITS-1:0] depth_tdata,
    output logic                  depth_tvalid,
    output logic                  depth_tlast,
    input  logic                  depth_tready,

    output logic                  word_sent,
    output logic                  tile_sent
);

  localparam int POINTER_BITS = $clog2(DEPTH_BUFFER_WORDS);

  logic [POINTER_BITS:0]         write_pointer;
  logic [POINTER_BITS:0]         read_pointer;
  logic [DEPTH_BUFFER_WORDS-1:0] read_select;
  logic [DEPTH_BITS:0]           entry [DEPTH_BUFFER_WORDS];
  logic [DEPTH_BITS:0]           read_word;
  logic                          buffer_empty;
  logic                          buffer_full;
  logic                          load;
  logic                          advance;
  logic                          read_step;
  logic [POINTER_BITS:0]         read_pointer_next;
  logic [DEPTH_BUFFER_WORDS-1:0] read_select_next;
  logic                          port_load;
  logic [DEPTH_BITS:0]           port_word;

  // Buffer words
  for (genvar index = 0; index < DEPTH_BUFFER_WORDS; index++) begin : g_word
    logic                write_enable;
    logic [DEPTH_BITS:0] stored;

    assign write_enable = res_valid & (write_pointer[POINTER_BITS-1:0] == index);

    dfd_gated_register #(
        .WIDTH(DEPTH_BITS + 1)
    ) u_word (
        .clk     (core_clk),
        .enable  (write_enable),
        .scan_en (scan_en),
        .data_in ({res_last, res_data}),
        .data_out(stored)
    );

    assign entry[index] = stored;
  end

  // Pointers
  assign buffer_empty = write_pointer == read_pointer;
  assign buffer_full = write_pointer == {!read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};

  assign load = depth_tready | !depth_tvalid;
  assign advance = load & !buffer_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      depth_tvalid <= 1'b0;
      word_sent <= 1'b0;
      tile_sent <= 1'b0;
    end else begin
      if (res_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        depth_tvalid <= !buffer_empty;
      end
      word_sent <= depth_tvalid & depth_tready;
      tile_sent <= depth_tvalid & depth_tready & depth_tlast;
    end
  end

  // Read pointers
  // Like the port registers, they load through a clock gate so that depth_tready stays a
  // gate enable. The reset loads them through the same gate.
  assign read_step = advance | !core_rst_n;
  assign read_pointer_next = core_rst_n ? read_pointer + 1'b1 : '0;
  assign read_select_next = core_rst_n ? {read_select[DEPTH_BUFFER_WORDS-2:0], read_select[DEPTH_BUFFER_WORDS-1]}
                                       : DEPTH_BUFFER_WORDS'(1);

  dfd_gated_register #(
      .WIDTH(POINTER_BITS + 1 + DEPTH_BUFFER_WORDS)
  ) u_read_pointer (
      .clk     (core_clk),
      .enable  (read_step),
      .scan_en (scan_en),
      .data_in ({read_pointer_next, read_select_next}),
      .data_out({read_pointer, read_select})
  );

  // Port registers
  // The read side uses a one-hot copy of the read pointer, because an AND-OR of 32 words is
  // far smaller than a binary 32-to-1 multiplexer on every bit.
  always_comb begin
    read_word = '0;
    for (int index = 0; index < DEPTH_BUFFER_WORDS; index++) begin
      read_word |= entry[index] & {(DEPTH_BITS + 1){read_select[index]}};
    end
  end

  // depth_tready reaches the port registers only through their clock gate's enable, so that
  // synthesis cannot fold it into the read multiplexer far from the pins. The reset loads them
  // through the same gate and clears depth_tlast, so that no control output is unknown after
  // reset.
  assign port_load = advance | !core_rst_n;
  assign port_word = {read_word[DEPTH_BITS] & core_rst_n, read_word[DEPTH_BITS-1:0]};

  dfd_gated_register #(
      .WIDTH(DEPTH_BITS + 1)
  ) u_port (
      .clk     (core_clk),
      .enable  (port_load),
      .scan_en (scan_en),
      .data_in (port_word),
      .data_out({depth_tlast, depth_tdata})
  );

  // Overflow check
  always_ff @(posedge core_clk) begin
    if (core_rst_n & pin_rst_n & res_valid) begin
      assert (!buffer_full);
    end
  end

endmodule
