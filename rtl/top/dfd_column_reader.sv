// Column reader: bank reads just in time and pixel pick-out for LEFT and RIGHT
//
// Pixel x of a row starts at bit 10x, so with the window of a word and the top byte of
// the word before it, pixel x sits at window bit 2((5x + 4) mod 32) and a new word is
// needed whenever that offset wraps. Every left bank but the one outside rows y-2 to
// y+2 reads together, and the right bank of row y runs two columns later. The read data
// reaches the windows three clocks after the column is issued.
module dfd_column_reader
  import dfd_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        column_valid,
    input  logic [5:0]  column_x,
    input  logic [2:0]  row_phase,
    input  logic [6:0]  row_base,
    input  logic        read_slot,

    output logic [11:0] read_request,
    output logic [7:0]  read_address [12],
    input  logic [71:0] window [12],

    output logic [49:0] left,
    output logic [9:0]  right
);

  localparam int DELAY = 3;

  function automatic logic [8:0] bit_position(input logic [5:0] x);
    return 9'(5 * x + 4);
  endfunction

  // Five halving stages, each only as wide as the bits still reachable
  function automatic logic [9:0] pick_pixel(input logic [71:0] bits, input logic [4:0] shift);
    logic [39:0] stage_32;
    logic [23:0] stage_16;
    logic [15:0] stage_8;
    logic [11:0] stage_4;
    stage_32 = shift[4] ? bits[71:32] : bits[39:0];
    stage_16 = shift[3] ? stage_32[39:16] : stage_32[23:0];
    stage_8 = shift[2] ? stage_16[23:8] : stage_16[15:0];
    stage_4 = shift[1] ? stage_8[15:4] : stage_8[11:0];
    return shift[0] ? stage_4[11:2] : stage_4[9:0];
  endfunction

  function automatic logic [2:0] wrap(input logic [3:0] bank);
    return (bank >= 4'd6) ? 3'(bank - 4'd6) : bank[2:0];
  endfunction

  logic       left_fetch;
  logic       right_fetch;
  logic [3:0] left_word;
  logic [3:0] right_word;
  logic [5:0] next_x;
  logic [8:0] next_left_position;
  logic [8:0] next_right_position;
  logic [6:0] left_index;
  logic [6:0] left_index_next;
  logic [6:0] right_index;
  logic [2:0] skipped_bank;
  logic [2:0] right_bank;

  // Fetch plan for the current column
  // It is worked out when the column before is issued, to keep the multiply by five
  // out of the path to the bank address registers.
  assign next_x = column_x + 6'd1;
  assign next_left_position = bit_position(next_x);
  assign next_right_position = bit_position(next_x - 6'd2);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      left_fetch <= 1'b1;
      left_word <= '0;
      right_fetch <= 1'b0;
      right_word <= '0;
    end else if (column_valid) begin
      left_fetch <= next_left_position[4:0] < 5'd5;
      left_word <= next_left_position[8:5];
      right_fetch <= next_x >= 6'd2 && next_right_position[4:0] < 5'd5;
      right_word <= next_right_position[8:5];
    end
  end

  // Read requests
  assign left_index = row_base + 7'(left_word);
  assign left_index_next = row_base + 7'(left_word) + 7'(BEATS_PER_ROW);
  assign right_index = row_base + 7'(right_word) + ((row_phase >= 3'd4) ? 7'(BEATS_PER_ROW) : 7'd0);
  assign skipped_bank = wrap(4'(row_phase) + 4'd5);
  assign right_bank = wrap(4'(row_phase) + 4'd2);

  for (genvar bank = 0; bank < 6; bank++) begin : g_request
    assign read_request[bank] = column_valid && left_fetch && skipped_bank != 3'(bank);
    assign read_address[bank] = {read_slot, (3'(bank) < row_phase) ? left_index_next : left_index};
    assign read_request[6+bank] = column_valid && right_fetch && right_bank == 3'(bank);
    assign read_address[6+bank] = {read_slot, right_index};
  end

  // Column position, delayed to the window
  // The pixel offsets and the bank of each row are formed a clock early, so only the
  // select fan-out is left in the clock that picks the pixels.
  logic [5:0] x_delayed [DELAY-1];
  logic [2:0] phase_delayed [DELAY-1];
  logic [4:0] left_shift;
  logic [4:0] right_shift;
  logic [5:0] row_bank [5];

  always_ff @(posedge core_clk) begin
    x_delayed[0] <= column_x;
    phase_delayed[0] <= row_phase;
    for (int stage = 1; stage < DELAY - 1; stage++) begin
      x_delayed[stage] <= x_delayed[stage-1];
    end
    for (int stage = 1; stage < DELAY - 1; stage++) begin
      phase_delayed[stage] <= phase_delayed[stage-1];
    end
    left_shift <= 5'(bit_position(x_delayed[DELAY-2]));
    right_shift <= 5'(bit_position(x_delayed[DELAY-2] - 6'd2));
    for (int row = 0; row < 5; row++) begin
      row_bank[row] <= 6'(1) << wrap(4'(phase_delayed[DELAY-2]) + 4'(row));
    end
  end

  // Pixel pick-out
  logic [9:0]  bank_pixel [6];
  logic [71:0] right_window;

  for (genvar bank = 0; bank < 6; bank++) begin : g_pixel
    assign bank_pixel[bank] = pick_pixel(window[bank], left_shift);
  end

  // Bank selects are one-hot, so each pick is a plain AND-OR
  always_comb begin
    left = '0;
    right_window = '0;
    for (int row = 0; row < 5; row++) begin
      for (int bank = 0; bank < 6; bank++) begin
        left[PIXEL_BITS*row+:PIXEL_BITS] |= {PIXEL_BITS{row_bank[row][bank]}} & bank_pixel[bank];
      end
    end
    // RIGHT row y has the bank number of LEFT row k = 2
    for (int bank = 0; bank < 6; bank++) begin
      right_window |= {72{row_bank[2][bank]}} & window[6+bank];
    end
  end

  assign right = pick_pixel(right_window, right_shift);

endmodule
