// Left-neighbour choice among the five prepared cases, and the result registers
module dfd_selector_decision
  import dfd_pkg::*;
#(
    parameter int CASES = 5
) (
    input  logic                        core_clk,
    input  logic                        core_rst_n,
    input  logic                        window_valid,
    input  logic [3:0]                  window_wcol,
    input  logic [3:0]                  window_wrow,
    input  logic [8:0]                  window_entry,
    input  logic                        window_frame_first,
    input  logic                        upper_use,
    input  logic [1:0]                  column_radius,
    input  logic                        column_use,
    input  logic [CASES-1:0][3:0]       case_candidate,
    input  logic [CASES-1:0][15:0]      case_confidence,
    input  logic [CASES-1:0]            case_low_confidence,
    output logic                        res_valid,
    output logic [DEPTH_BITS-1:0]       res_data,
    output logic                        res_last,
    output logic [8:0]                  res_entry
);

  localparam int NO_LEFT = CASES - 1;
  localparam int LAST_WINDOW = WINDOWS_PER_ROW - 1;

  logic       left_use;
  logic [1:0] left_radius;
  logic [2:0] chosen;

  // Left neighbour
  // Past column 0 the left window is the previous result, still in the output register,
  // so this select is the only logic that waits for the previous decision.
  always_comb begin
    if (window_wcol == '0) begin
      left_use = column_use;
      left_radius = column_radius;
    end else begin
      left_use = !res_data[DEPTH_LOW_CONF];
      left_radius = res_data[DEPTH_CAND_LSB +: 2];
    end
  end

  assign chosen = left_use ? 3'(left_radius) : 3'(NO_LEFT);

  // Result registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
    end else begin
      res_valid <= window_valid;
      res_last <= window_valid && (window_wrow == 4'(LAST_WINDOW)) && (window_wcol == 4'(LAST_WINDOW));
      if (window_valid) begin
        res_data[DEPTH_CONF_LSB +: 16] <= case_confidence[chosen];
        res_data[DEPTH_CAND_LSB +: 4] <= case_candidate[chosen];
        res_data[DEPTH_WCOL_LSB +: 4] <= window_wcol;
        res_data[DEPTH_WROW_LSB +: 4] <= window_wrow;
        res_data[DEPTH_LEFT_USED] <= left_use;
        res_data[DEPTH_UPPER_USED] <= upper_use;
        res_data[DEPTH_FRAME_FIRST] <= window_frame_first;
        res_data[DEPTH_LOW_CONF] <= case_low_confidence[chosen];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (window_valid) begin
      res_entry <= window_entry;
    end
  end

endmodule
