// Slice convolution: S - 256 R for every pixel column
//
// Pixel columns shift into a five-column window of left pixels. The partial products of
// each kernel column are reduced by their own carry-save tree, and the trees' rows are
// reduced together with -256 R to two rows over two more stages. A carry-propagate add over
// two more stages, low half first, turns them into S - 256 R. At fewer than five kernel
// columns a clock the window is evaluated in two halves on consecutive clocks, and the second
// half feeds the first half's two rows back into the last tree.
module dfd_slice_conv
  import dfd_pkg::*;
#(
    parameter int TAG_BITS = 1,
    localparam int KERNEL_SIZE = 5,
    // S - 256 R lies between -261,888 and 6,521,625
    localparam int DIFFERENCE_BITS = 24
) (
    input  logic                                   clk,
    input  logic                                   rst_n,
    input  logic                                   scan_en,

    input  logic                                   column_valid,
    input  logic [KERNEL_SIZE-1:0][PIXEL_BITS-1:0] column_left,
    input  logic [PIXEL_BITS-1:0]                  column_right,
    input  logic [TAG_BITS-1:0]                    column_tag,
    input  logic [KERNEL_BITS-1:0]                 kernel,

    output logic                                   result_valid,
    output logic [DIFFERENCE_BITS-2:0]             result_magnitude,
    output logic                                   result_negative,
    output logic [TAG_BITS-1:0]                    result_tag
);

  localparam int PARTIALS = KERNEL_SIZE * COEFF_BITS;
  localparam int COLUMN_ROWS = 6;
  localparam int MIDDLE_ADDENDS = COLUMNS_PER_CLOCK * COLUMN_ROWS + 1;
  localparam int MIDDLE_ROWS = 7;
  localparam int HALVES = CLOCKS_PER_COLUMN;
  localparam int FEEDBACK_ROWS = (HALVES == 2) ? 2 : 0;
  localparam int SUM_ADDENDS = MIDDLE_ROWS + FEEDBACK_ROWS;

  // Window stage
  logic window_clk;
  logic [KERNEL_SIZE-1:0][KERNEL_SIZE-1:0][PIXEL_BITS-1:0] window;
  logic [DIFFERENCE_BITS-1:0] window_right;
  logic [TAG_BITS-1:0] window_tag;
  logic window_first;
  logic window_second;
  logic window_done;

  dfd_clock_gate u_window_gate (
      .clk      (clk),
      .enable   (column_valid),
      .scan_en  (scan_en),
      .gated_clk(window_clk)
  );

  // Column 0 is the oldest (x - 4) and column 4 the newest (x)
  always_ff @(posedge window_clk) begin
    window <= {column_left, window[KERNEL_SIZE-1:1]};
    window_right <= -(DIFFERENCE_BITS'(column_right) << 8);
    window_tag <= column_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_first <= 1'b0;
    end else begin
      window_first <= column_valid;
    end
  end

  // The window holds still for the second half, because at these settings columns come at
  // most every second clock
  if (HALVES == 2) begin : g_second_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_second <= 1'b0;
      end else begin
        window_second <= window_first;
      end
    end

    assign window_done = window_second;
  end else begin : g_single
    assign window_second = 1'b0;
    assign window_done = window_first;
  end

  // Partial products and column trees
  logic [COLUMNS_PER_CLOCK-1:0][COLUMN_ROWS-1:0][DIFFERENCE_BITS-1:0] column_next;
  logic [COLUMNS_PER_CLOCK-1:0][COLUMN_ROWS-1:0][DIFFERENCE_BITS-1:0] column_rows;

  for (genvar unit = 0; unit < COLUMNS_PER_CLOCK; unit++) begin : g_column
    localparam int LATE = unit + COLUMNS_PER_CLOCK;

    logic [KERNEL_SIZE-1:0][PIXEL_BITS-1:0] pixels;
    logic [KERNEL_SIZE-1:0][COEFF_BITS-1:0] coeffs;
    logic [PARTIALS-1:0][DIFFERENCE_BITS-1:0] partials;

    if (HALVES == 1 || LATE >= KERNEL_SIZE) begin : g_fixed
      assign pixels = window[unit];
    end else begin : g_shared
      assign pixels = window_second ? window[LATE] : window[unit];
    end

    for (genvar row = 0; row < KERNEL_SIZE; row++) begin : g_coeff
      localparam int FIRST_LSB = COEFF_BITS * (KERNEL_SIZE * row + unit);
      localparam int LATE_LSB = COEFF_BITS * (KERNEL_SIZE * row + LATE);

      if (HALVES == 1) begin : g_fixed
        assign coeffs[row] = kernel[FIRST_LSB+:COEFF_BITS];
      end else if (LATE >= KERNEL_SIZE) begin : g_idle
        assign coeffs[row] = window_second ? '0 : kernel[FIRST_LSB+:COEFF_BITS];
      end else begin : g_shared
        assign coeffs[row] = window_second ? kernel[LATE_LSB+:COEFF_BITS] : kernel[FIRST_LSB+:COEFF_BITS];
      end

      for (genvar bit_index = 0; bit_index < COEFF_BITS; bit_index++) begin : g_partial
        assign partials[COEFF_BITS*row+bit_index] =
            coeffs[row][bit_index] ? DIFFERENCE_BITS'(pixels[row]) << bit_index : '0;
      end
    end

    dfd_slice_csa_tree #(
        .WIDTH   (DIFFERENCE_BITS),
        .ROWS    (PARTIALS),
        .OUT_ROWS(COLUMN_ROWS)
    ) u_tree (
        .addends(partials),
        .rows   (column_next[unit])
    );
  end

  // Column rows register
  logic [DIFFERENCE_BITS-1:0] partial_right;
  logic [TAG_BITS-1:0] partial_tag;
  logic partial_second;
  logic partial_done;

  always_ff @(posedge clk) begin
    column_rows <= column_next;
    partial_right <= window_right;
    partial_tag <= window_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_second <= 1'b0;
      partial_done <= 1'b0;
    end else begin
      partial_second <= window_second;
      partial_done <= window_done;
    end
  end

  // Middle tree
  logic [MIDDLE_ADDENDS-1:0][DIFFERENCE_BITS-1:0] middle_addends;
  logic [MIDDLE_ROWS-1:0][DIFFERENCE_BITS-1:0] middle_next;
  logic [MIDDLE_ROWS-1:0][DIFFERENCE_BITS-1:0] middle_rows;
  logic [TAG_BITS-1:0] middle_tag;
  // verilator lint_off UNUSEDSIGNAL
  logic middle_second;
  // verilator lint_on UNUSEDSIGNAL
  logic middle_done;

  // -256 R goes in with the first half only
  assign middle_addends[MIDDLE_ADDENDS-2:0] = column_rows;
  assign middle_addends[MIDDLE_ADDENDS-1] = partial_second ? '0 : partial_right;

  dfd_slice_csa_tree #(
      .WIDTH   (DIFFERENCE_BITS),
      .ROWS    (MIDDLE_ADDENDS),
      .OUT_ROWS(MIDDLE_ROWS)
  ) u_middle_tree (
      .addends(middle_addends),
      .rows   (middle_next)
  );

  always_ff @(posedge clk) begin
    middle_rows <= middle_next;
    middle_tag <= partial_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_second <= 1'b0;
      middle_done <= 1'b0;
    end else begin
      middle_second <= partial_second;
      middle_done <= partial_done;
    end
  end

  // Sum tree
  logic [SUM_ADDENDS-1:0][DIFFERENCE_BITS-1:0] sum_addends;
  logic [1:0][DIFFERENCE_BITS-1:0] sum_next;
  logic [1:0][DIFFERENCE_BITS-1:0] sum_rows;
  logic [TAG_BITS-1:0] sum_tag;
  logic sum_done;

  assign sum_addends[MIDDLE_ROWS-1:0] = middle_rows;

  // The second half adds the first half's rows
  if (HALVES == 2) begin : g_feedback
    assign sum_addends[SUM_ADDENDS-1-:2] = middle_second ? sum_rows : '0;
  end

  dfd_slice_csa_tree #(
      .WIDTH   (DIFFERENCE_BITS),
      .ROWS    (SUM_ADDENDS),
      .OUT_ROWS(2)
  ) u_sum_tree (
      .addends(sum_addends),
      .rows   (sum_next)
  );

  always_ff @(posedge clk) begin
    sum_rows <= sum_next;
    sum_tag <= middle_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= middle_done;
    end
  end

  // Carry-propagate add, low half
  // The add and the magnitude take two stages, because in one they were the slice's worst
  // path, with too little slack left for the clock tree.
  localparam int LOW_BITS = DIFFERENCE_BITS / 2;
  localparam int HIGH_BITS = DIFFERENCE_BITS - LOW_BITS;

  logic [LOW_BITS:0] low_next;
  logic [LOW_BITS-1:0] low_sum;
  logic low_carry;
  logic [1:0][HIGH_BITS-1:0] high_rows;
  logic [TAG_BITS-1:0] carry_tag;
  logic carry_done;

  assign low_next = sum_rows[0][LOW_BITS-1:0] + sum_rows[1][LOW_BITS-1:0];

  always_ff @(posedge clk) begin
    low_sum <= low_next[LOW_BITS-1:0];
    low_carry <= low_next[LOW_BITS];
    high_rows[0] <= sum_rows[0][DIFFERENCE_BITS-1:LOW_BITS];
    high_rows[1] <= sum_rows[1][DIFFERENCE_BITS-1:LOW_BITS];
    carry_tag <= sum_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_done <= 1'b0;
    end else begin
      carry_done <= sum_done;
    end
  end

  // High half and magnitude
  logic [HIGH_BITS-1:0] high_sum;
  logic [DIFFERENCE_BITS-1:0] difference;
  logic negative;

  assign high_sum = high_rows[0] + high_rows[1] + HIGH_BITS'(low_carry);
  assign difference = {high_sum, low_sum};
  assign negative = difference[DIFFERENCE_BITS-1];

  // A negative difference leaves as its one's complement. The missing +1 is the sign bit,
  // which the window unit adds as a carry-in, so D is never formed on its own.
  always_ff @(posedge clk) begin
    result_magnitude <= difference[DIFFERENCE_BITS-2:0] ^ {(DIFFERENCE_BITS - 1) {negative}};
    result_negative <= negative;
    result_tag <= carry_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= carry_done;
    end
  end

endmodule
