// Carry-save reduction of many addends to a few rows, modulo 2^WIDTH
module dfd_slice_csa_tree #(
    parameter int WIDTH = 24,
    parameter int ROWS = 3,
    // At least 2, because a full adder cannot reduce fewer than three rows
    parameter int OUT_ROWS = 2
) (
    input  logic [ROWS-1:0][WIDTH-1:0]     addends,
    output logic [OUT_ROWS-1:0][WIDTH-1:0] rows
);

  function automatic int reduce(int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > OUT_ROWS) begin
      count = reduce(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  // Level l holds rows_after(l) rows, and the entries above them are tied to zero
  logic [WIDTH-1:0] stage [LEVELS+1][ROWS] /* verilator split_var */;

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign stage[0][row] = addends[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    // Full adders, three rows in and two out
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = stage[level][3*group];
      assign b = stage[level][3*group+1];
      assign c = stage[level][3*group+2];

      assign stage[level+1][2*group] = a ^ b ^ c;
      assign stage[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // Leftover rows
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign stage[level+1][row-GROUPS] = stage[level][row];
    end

    for (genvar row = reduce(COUNT); row < ROWS; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_output
    if (row < FINAL_ROWS) begin : g_row
      assign rows[row] = stage[LEVELS][row];
    end else begin : g_zero
      assign rows[row] = '0;
    end
  end

endmodule
