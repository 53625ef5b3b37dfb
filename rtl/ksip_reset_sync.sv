// Reset synchronizer: active-low pin reset to an active-high synchronous reset.
module ksip_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic [1:0] stages;

  // Assertion is synchronized too, because scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stages <= {stages[0], ~reset_n_pin};
  end

  // Test mode takes the reset straight from the pin
  assign reset = scan_mode ? ~reset_n_pin : stages[1];

endmodule
