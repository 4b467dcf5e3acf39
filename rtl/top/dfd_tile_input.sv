// Tile stream input: pin registers, beat and tile counts, tile slots and the bank write bus
//
// Beats are counted from the frame's first beat (tile_tuser) and written to the free tile
// slot, row r of a half-tile going to bank r mod 6. A slot is full once its tile's last
// beat is taken, and the column reader frees it when it has read the tile. tile_tready
// falls only while both slots are full.
module dfd_tile_input
  import dfd_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        pin_rst_n,
    input  logic        scan_en,

    input  logic [63:0] tile_tdata,
    input  logic        tile_tvalid,
    input  logic        tile_tlast,
    input  logic        tile_tuser,
    output logic        tile_tready,

    input  logic        running,
    input  logic        restart,
    input  logic        drop,
    input  logic        tile_active,
    input  logic        read_slot,
    input  logic        release_slot,

    output logic        zone_start,
    output logic [10:0] center_x,
    output logic [10:0] center_y,
    input  logic [1:0]  zone,

    output logic [1:0]  slot_full,
    output logic [1:0]  slot_zone [2],
    output logic [1:0]  slot_frame_first,
    output logic [1:0]  slot_row_first,

    output logic [11:0] write_select,
    output logic [7:0]  write_address,
    output logic [63:0] write_data,

    output logic        frame_error
);

  localparam logic [10:0] FIRST_CENTER = 11'(OUT_TILE / 2);
  localparam logic [10:0] LAST_CENTER_X = 11'(OUT_TILE * (TILES_X - 1) + OUT_TILE / 2);
  localparam logic [10:0] LAST_CENTER_Y = 11'(OUT_TILE * (TILES_Y - 1) + OUT_TILE / 2);
  localparam logic [6:0] LAST_ROW_INDEX = 7'((TILE_SIZE - 1) / 6 * BEATS_PER_ROW + BEATS_PER_ROW - 1);
  localparam logic [2:0] LAST_ROW_BANK = 3'((TILE_SIZE - 1) % 6);

  logic [63:0] pin_data;
  logic        pin_valid;
  logic        pin_last;
  logic        pin_user;
  logic        pin_ready;

  logic        frame_found;
  logic        right_half;
  logic [2:0]  bank;
  logic [6:0]  index;
  logic [3:0]  beat_in_row;
  logic        fill_slot;
  logic        held;
  logic [11:0] held_select;

  logic        take;
  logic        row_end;
  logic        half_end;
  logic        tile_end;
  logic        tile_begin;
  logic        frame_begin;
  logic        slot_blocked;
  logic [11:0] bank_select;
  logic        data_clk;

  logic [1:0]  slot_full_next;
  logic        fill_slot_next;
  logic        frame_found_next;

  // Pin registers
  always_ff @(posedge core_clk) begin
    pin_data <= tile_tdata;
    pin_valid <= tile_tvalid;
    pin_last <= tile_tlast;
    pin_user <= tile_tuser;
    pin_ready <= tile_tready;
  end

  // Beat position
  assign take = pin_valid && pin_ready && running && !drop && (frame_found || pin_user);
  assign row_end = beat_in_row == 4'(BEATS_PER_ROW - 1);
  assign half_end = row_end && bank == LAST_ROW_BANK && index == LAST_ROW_INDEX;
  assign tile_end = half_end && right_half;
  assign tile_begin = !right_half && bank == 3'd0 && index == 7'd0;
  assign frame_begin = tile_begin && center_x == FIRST_CENTER && center_y == FIRST_CENTER;
  assign slot_blocked = slot_full[fill_slot];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || drop || restart) begin
      right_half <= 1'b0;
      bank <= '0;
      index <= '0;
      beat_in_row <= '0;
      center_x <= FIRST_CENTER;
      center_y <= FIRST_CENTER;
    end else if (take) begin
      beat_in_row <= row_end ? 4'd0 : beat_in_row + 4'd1;
      if (half_end) begin
        right_half <= !right_half;
        bank <= '0;
        index <= '0;
      end else if (row_end && bank != 3'd5) begin
        bank <= bank + 3'd1;
        index <= index - 7'(BEATS_PER_ROW - 1);
      end else begin
        if (row_end) begin
          bank <= '0;
        end
        index <= index + 7'd1;
      end
      if (tile_end) begin
        if (center_x != LAST_CENTER_X) begin
          center_x <= center_x + 11'(OUT_TILE);
        end else begin
          center_x <= FIRST_CENTER;
          center_y <= (center_y == LAST_CENTER_Y) ? FIRST_CENTER : center_y + 11'(OUT_TILE);
        end
      end
    end
  end

  // Frame alignment and flag check
  assign frame_found_next = (drop || restart) ? 1'b0 : (frame_found || take);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_found <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_found <= frame_found_next;
      if (restart) begin
        frame_error <= 1'b0;
      end else if (take && (pin_user != frame_begin || pin_last != tile_end)) begin
        frame_error <= 1'b1;
      end
    end
  end

  // Tile slots
  // A slot counts as full once its last beat is taken, while that beat may still wait in
  // a bank queue. This is safe because the reader never reads right rows 62 and 63.
  // A drop keeps only the slot of a tile that is still being read after this cycle: in the
  // cycle that issues a tile's last column (release_slot) the sequencer ends the tile and
  // moves read_slot on, so that slot is freed with the others. Either way fill_slot follows
  // the sequencer's next read_slot.
  always_comb begin
    slot_full_next = slot_full;
    fill_slot_next = fill_slot;
    if (drop) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!(tile_active && !release_slot && read_slot == 1'(slot))) begin
          slot_full_next[slot] = 1'b0;
        end
      end
      fill_slot_next = tile_active ? !read_slot : read_slot;
    end else begin
      if (release_slot) begin
        slot_full_next[read_slot] = 1'b0;
      end
      if (take && tile_end) begin
        slot_full_next[fill_slot] = 1'b1;
        fill_slot_next = !fill_slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
      tile_tready <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      fill_slot <= fill_slot_next;
      tile_tready <= !(frame_found_next && slot_full_next[fill_slot_next]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (take && tile_end) begin
      slot_zone[fill_slot] <= zone;
      slot_frame_first[fill_slot] <= center_x == FIRST_CENTER && center_y == FIRST_CENTER;
      slot_row_first[fill_slot] <= center_x == FIRST_CENTER;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      zone_start <= 1'b0;
    end else begin
      zone_start <= take && tile_begin;
    end
  end

  // Write bus
  // The beat that follows a tile's last beat can arrive before tile_tready falls. When
  // both slots are full it waits here, as beat 0 of the next tile, until its slot is freed.
  assign bank_select = right_half ? {6'(1) << bank, 6'd0} : {6'd0, 6'(1) << bank};

  dfd_clock_gate u_data_gate (
      .clk      (core_clk),
      .enable   (take),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= pin_data;
    write_address <= {fill_slot, index};
    held_select <= bank_select;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || drop) begin
      held <= 1'b0;
      write_select <= '0;
    end else if (take) begin
      held <= slot_blocked;
      write_select <= slot_blocked ? 12'd0 : bank_select;
    end else if (held && !slot_blocked) begin
      held <= 1'b0;
      write_select <= held_select;
    end else begin
      write_select <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && pin_rst_n && running && !(slot_full[0] && slot_full[1])) begin
      assert (tile_tready);
    end
  end

endmodule
