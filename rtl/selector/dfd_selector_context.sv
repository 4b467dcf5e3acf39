// Neighbour context: previous window row, left column and upper-row memory
//
// The window row above and the left tile's last window column are kept as small
// registers on their own clock gates, and the tile row above lives in the upper-row
// memory as 16-bit entries (candidate, confidence clipped to 12 bits), four to a word.
// Each window of row 14 updates its entry by a read-modify-write so that the lanes of
// the neighbouring tiles in a shared word are kept.
module dfd_selector_context
  import dfd_pkg::*;
(
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,
    input  logic [11:0]  cfg_conf_threshold,

    input  logic         lookup_valid,
    input  logic [3:0]   lookup_wcol,
    input  logic [3:0]   lookup_wrow,
    input  logic [8:0]   lookup_entry,
    input  logic         lookup_left_edge,
    input  logic         lookup_top_edge,

    output logic [1:0]   upper_radius,
    output logic         upper_use,
    output logic [1:0]   left_radius,
    output logic         left_use,

    input  logic         result_valid,
    input  logic [15:0]  result_confidence,
    input  logic [3:0]   result_candidate,
    input  logic         result_low_confidence,
    input  logic [3:0]   result_wcol,
    input  logic [3:0]   result_wrow,
    input  logic [8:0]   result_entry
);

  localparam int LAST_WINDOW = WINDOWS_PER_ROW - 1;
  localparam int LANES = 4;

  // A context entry is the neighbour's radius and whether its confidence clears the threshold
  typedef struct packed {
    logic       use_term;
    logic [1:0] radius;
  } context_entry_t;

  context_entry_t                      result_context;
  context_entry_t [LAST_WINDOW:0]      previous_row;
  context_entry_t [LAST_WINDOW:0]      left_column;

  logic                                upper_read;
  logic                                update_read;
  logic                                update_write;
  logic [6:0]                          upper_address;
  logic [LANES-1:0][15:0]              upper_word;
  logic [LANES-1:0][15:0]              merged_word;
  logic [15:0]                         result_upper_entry;
  logic [11:0]                         result_confidence_clipped;

  logic [3:0]                          lookup_wcol_q;
  logic [3:0]                          lookup_wrow_q;
  logic [1:0]                          lookup_lane_q;
  logic                                lookup_left_edge_q;
  logic                                lookup_top_edge_q;
  logic [LANES-1:0]                    lane_clears_threshold;
  context_entry_t                      memory_context;
  context_entry_t                      row_context;
  context_entry_t                      column_context;

  assign result_context.use_term = !result_low_confidence;
  assign result_context.radius = result_candidate[1:0];

  // Previous window row
  for (genvar wcol = 0; wcol <= LAST_WINDOW; wcol++) begin : g_row
    logic           gated_clk;
    context_entry_t entry;

    dfd_clock_gate u_gate (
        .clk      (core_clk),
        .enable   (result_valid && (result_wcol == 4'(wcol))),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= result_context;
    end

    assign previous_row[wcol] = entry;
  end

  // Left tile's last column
  for (genvar wrow = 0; wrow <= LAST_WINDOW; wrow++) begin : g_column
    logic           gated_clk;
    context_entry_t entry;

    dfd_clock_gate u_gate (
        .clk      (core_clk),
        .enable   (result_valid && (result_wcol == 4'(LAST_WINDOW)) && (result_wrow == 4'(wrow))),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= result_context;
    end

    assign left_column[wrow] = entry;
  end

  // Upper-row memory port
  // The write half of the update takes its address, lane and entry from the result
  // registers, which hold until the next window four clocks on. Both halves win over a
  // lookup, which never falls in the same clocks while tiles arrive in order.
  assign upper_read = lookup_valid && (lookup_wrow == '0) && !lookup_top_edge;
  assign update_read = result_valid && (result_wrow == 4'(LAST_WINDOW));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      update_write <= 1'b0;
    end else begin
      update_write <= update_read;
    end
  end

  assign upper_address = (update_read || update_write) ? result_entry[8:2] : lookup_entry[8:2];

  assign result_confidence_clipped = (|result_confidence[15:12]) ? 12'hFFF : result_confidence[11:0];
  assign result_upper_entry = {result_confidence_clipped, result_candidate};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_entry[1:0] == 2'(lane)) begin
        merged_word[lane] = result_upper_entry;
      end else begin
        merged_word[lane] = upper_word[lane];
      end
    end
  end

  dfd_sram_128x64 u_upper_memory (
      .clk       (core_clk),
      .enable    (upper_read || update_read || update_write),
      .write     (update_write),
      .address   (upper_address),
      .write_data(merged_word),
      .read_data (upper_word)
  );

  // Lookup tags beside the memory read
  always_ff @(posedge core_clk) begin
    lookup_wcol_q <= lookup_wcol;
    lookup_wrow_q <= lookup_wrow;
    lookup_lane_q <= lookup_entry[1:0];
    lookup_left_edge_q <= lookup_left_edge;
    lookup_top_edge_q <= lookup_top_edge;
  end

  // Upper and left neighbours
  // Every lane is compared with the threshold before the lane is chosen, because the
  // memory's read data arrive late in the clock.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clears_threshold[lane] = (upper_word[lane][15:4] >= cfg_conf_threshold);
    end
  end

  assign memory_context.use_term = lane_clears_threshold[lookup_lane_q] && !lookup_top_edge_q;
  assign memory_context.radius = upper_word[lookup_lane_q][1:0];
  assign row_context = previous_row[lookup_wcol_q];
  assign column_context = left_column[lookup_wrow_q];

  always_ff @(posedge core_clk) begin
    if (lookup_wrow_q == '0) begin
      upper_radius <= memory_context.radius;
      upper_use <= memory_context.use_term;
    end else begin
      upper_radius <= row_context.radius;
      upper_use <= row_context.use_term;
    end
    left_radius <= column_context.radius;
    left_use <= column_context.use_term && !lookup_left_edge_q;
  end

endmodule
