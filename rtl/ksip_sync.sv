// Two-flop synchronizer for level signals entering a clock domain.
module ksip_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= async_in;
    sync_out <= meta;
  end

endmodule
