// Behaviour of the kit's clock gate cell for the formal proofs: a latch open while CLK is low, then an AND.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule
