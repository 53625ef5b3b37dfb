// Behaviour of the kit's clock gate for the formal proof: a latch that is open while CLK is low
// passes ENA | SE, and GCLK is CLK and the latched enable. Written from the cell's function.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
