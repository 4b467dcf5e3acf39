// Sequencer: commands, tile order, pass, row and column counts, depth credit and kernel beats
//
// A tile in a full slot is read in four passes of rows y = 2 to 61 and columns x = 0 to
// 63, one column every CLOCKS_PER_COLUMN clocks, and the next full tile follows with no
// gap. The first column of a pass-3 band waits until the depth buffer has room for the
// band's 15 words. Commands are carried out here and acknowledged with cmd_done.
module dfd_sequencer
  import dfd_pkg::*;
(
    input  logic                    core_clk,
    input  logic                    core_rst_n,

    input  logic                    cmd_valid,
    input  logic [1:0]              cmd_kind,
    input  logic [5:0]              cmd_kernel_addr,
    input  logic [KERNEL_BITS-1:0]  cmd_kernel_data,
    output logic                    cmd_done,
    input  logic                    fab_reset,
    input  logic                    depth_word_sent,

    input  logic [1:0]              slot_full,
    input  logic [1:0]              slot_zone [2],
    input  logic [1:0]              slot_frame_first,
    input  logic [1:0]              slot_row_first,

    output logic                    running,
    output logic                    restart,
    output logic                    drop,
    output logic                    tile_active,
    output logic                    read_slot,
    output logic                    release_slot,

    output logic                    column_valid,
    output logic [5:0]              column_x,
    output logic [2:0]              row_phase,
    output logic [6:0]              row_base,
    output logic [9:0]              column_tags,

    output logic                    kernel_valid,
    output logic [COL_BITS-1:0]     kernel_beat,

    output logic                    stat_busy
);

  localparam bit SPACED = CLOCKS_PER_COLUMN > 1;
  localparam logic [5:0] CREDIT_LIMIT = 6'(DEPTH_BUFFER_WORDS - WINDOWS_PER_ROW);
  localparam logic [6:0] LAST_ROW_BASE = 7'((OUT_TILE - 1) / 6 * 10);

  logic        command_enable;
  logic        command_disable;
  logic        command_commit;
  logic        stopping;
  logic        drained;
  logic [1:0]  kernel_index;
  logic [5:0]  credit;
  logic [1:0]  band;
  logic [1:0]  pass;
  logic        issued_last;
  logic        band_gate;
  logic        row_last;
  logic        tile_last;
  logic        tile_next;
  logic        tile_start;
  logic        pass_first;

  // Commands
  assign command_enable = cmd_valid && cmd_kind == 2'd0 && !fab_reset;
  assign command_disable = cmd_valid && cmd_kind == 2'd1 && !fab_reset;
  assign command_commit = cmd_valid && cmd_kind == 2'd2 && !fab_reset;
  assign restart = command_enable;
  assign drop = command_disable || fab_reset;
  assign drained = !tile_active && credit == 6'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      stopping <= 1'b0;
      kernel_valid <= 1'b0;
      kernel_index <= '0;
      cmd_done <= 1'b0;
    end else begin
      if (drop) begin
        running <= 1'b0;
      end else if (command_enable) begin
        running <= 1'b1;
      end

      if (fab_reset) begin
        stopping <= 1'b0;
      end else if (command_disable) begin
        stopping <= 1'b1;
      end else if (drained) begin
        stopping <= 1'b0;
      end

      if (command_commit) begin
        kernel_valid <= 1'b1;
        kernel_index <= '0;
      end else if (kernel_valid) begin
        kernel_index <= kernel_index + 2'd1;
        if (kernel_index == 2'd3) begin
          kernel_valid <= 1'b0;
        end
      end

      cmd_done <= !fab_reset
                && (command_enable || (stopping && drained) || (kernel_valid && kernel_index == 2'd3));
    end
  end

  // Kernel beats
  assign kernel_beat = {10'd0, 1'b1, kernel_valid, 2'd0, kernel_index, cmd_kernel_addr,
                        cmd_kernel_data[KERNEL_BEAT_BITS*kernel_index+:KERNEL_BEAT_BITS]};

  // Column issue
  assign band_gate = pass == 2'd3 && band == 2'd0 && column_x == 6'd0;
  assign column_valid = tile_active
                      && (!SPACED || !issued_last)
                      && !(band_gate && credit > CREDIT_LIMIT);
  assign row_last = row_phase == 3'd5 && row_base == LAST_ROW_BASE;
  assign tile_last = column_x == 6'd63 && row_last && pass == 2'd3;
  assign release_slot = column_valid && tile_last;
  assign tile_next = running && !drop && slot_full[!read_slot];
  assign tile_start = !tile_active && running && !drop && slot_full[read_slot];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_active <= 1'b0;
      read_slot <= 1'b0;
      issued_last <= 1'b0;
      column_x <= '0;
      band <= '0;
      row_phase <= '0;
      row_base <= '0;
      pass <= '0;
    end else begin
      if (tile_start) begin
        tile_active <= 1'b1;
      end else if (release_slot) begin
        tile_active <= tile_next;
        read_slot <= !read_slot;
      end

      issued_last <= column_valid;

      if (column_valid) begin
        column_x <= column_x + 6'd1;
        if (column_x == 6'd63) begin
          band <= band + 2'd1;
          if (row_last) begin
            row_phase <= '0;
            row_base <= '0;
            pass <= pass + 2'd1;
          end else if (row_phase == 3'd5) begin
            row_phase <= '0;
            row_base <= row_base + 7'd10;
          end else begin
            row_phase <= row_phase + 3'd1;
          end
        end
      end
    end
  end

  // Depth credit
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit <= '0;
      stat_busy <= 1'b0;
    end else begin
      credit <= credit + ((column_valid && band_gate) ? 6'(WINDOWS_PER_ROW) : 6'd0)
              - 6'(depth_word_sent);
      stat_busy <= tile_active || credit != 6'd0;
    end
  end

  // Column tags, bits 71:62 of the column
  assign pass_first = column_x == 6'd0 && row_phase == 3'd0 && row_base == 7'd0;
  assign column_tags = {pass_first && slot_row_first[read_slot],
                        pass_first && slot_frame_first[read_slot],
                        pass_first,
                        band == 2'd0,
                        band == 2'd3,
                        column_x == 6'd0,
                        slot_zone[read_slot],
                        pass};

endmodule
