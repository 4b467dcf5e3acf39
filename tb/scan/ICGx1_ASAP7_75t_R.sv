// Clock gate model for gate-level simulation
//
// The kit's Liberty gives ICGx1 no function, so read_liberty leaves it out, and the kit's
// Verilog model drives its inputs only through timing checks.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
