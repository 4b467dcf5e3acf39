// Tile zone: squared distance from the tile centre to the optical centre against three thresholds
//
// The two squares are formed one bit a clock by shift and add, x over steps 1 to 12 and
// y over steps 13 to 24. The sum is kept in two halves with the carry between them
// registered, so step 25 only flushes the last carry, and the thresholds are compared at
// step 26. A tile leaves far more time than these 29 clocks.
module dfd_zone (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic [10:0] center_x,
    input  logic [10:0] center_y,
    input  logic [11:0] cfg_ox,
    input  logic [11:0] cfg_oy,
    input  logic [23:0] cfg_zone0,
    input  logic [23:0] cfg_zone1,
    input  logic [23:0] cfg_zone2,
    output logic [1:0]  zone
);

  localparam int SQUARE_BITS = 12;
  localparam int COMPARE_STEP = 2 * SQUARE_BITS + 2;
  localparam int LAST_STEP = COMPARE_STEP + 1;

  logic        busy;
  logic [4:0]  step;
  logic        offset_clk;
  logic [12:0] offset_x;
  logic [12:0] offset_y;
  logic [12:0] offset;
  logic [11:0] magnitude;
  logic [11:0] multiplier;
  logic [23:0] multiplicand;
  logic [23:0] addend;
  logic [12:0] distance_low;
  logic [11:0] distance_high;
  logic        carry;
  logic [24:0] distance;
  logic [2:0]  above;

  // Offsets from the optical centre
  dfd_clock_gate u_offset_gate (
      .clk      (core_clk),
      .enable   (start),
      .scan_en  (scan_en),
      .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    offset_x <= {2'b00, center_x} - {1'b0, cfg_ox};
    offset_y <= {2'b00, center_y} - {1'b0, cfg_oy};
  end

  assign offset = (step == 5'd0) ? offset_x : offset_y;
  assign magnitude = offset[12] ? 12'(-offset) : offset[11:0];

  // Step count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 5'd1;
      if (step == 5'(LAST_STEP)) begin
        busy <= 1'b0;
      end
    end
  end

  // Shift and add
  assign addend = multiplier[0] ? multiplicand : 24'd0;

  always_ff @(posedge core_clk) begin
    if (busy) begin
      if (step == 5'd0) begin
        carry <= 1'b0;
        distance_low <= '0;
        distance_high <= '0;
      end else begin
        {carry, distance_low} <= {1'b0, distance_low} + {1'b0, addend[12:0]};
        distance_high <= distance_high + {1'b0, addend[23:13]} + 12'(carry);
      end
      if (step == 5'd0 || step == 5'(SQUARE_BITS)) begin
        multiplier <= magnitude;
        multiplicand <= {12'd0, magnitude};
      end else begin
        multiplier <= multiplier >> 1;
        multiplicand <= multiplicand << 1;
      end
    end
  end

  // Thresholds
  assign distance = {distance_high, distance_low};

  always_ff @(posedge core_clk) begin
    if (busy && step == 5'(COMPARE_STEP)) begin
      above <= {distance >= {1'b0, cfg_zone2},
                distance >= {1'b0, cfg_zone1},
                distance >= {1'b0, cfg_zone0}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      zone <= '0;
    end else if (busy && step == 5'(LAST_STEP)) begin
      zone <= 2'(above[0]) + 2'(above[1]) + 2'(above[2]);
    end
  end

endmodule
