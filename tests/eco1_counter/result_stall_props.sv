// RESULT_STALL_COUNT as doc/interface.rst gives it, for the formal proof of the patched ksip_regs:
// after a core reset the counter equals a count of the cycles with result_stall_event high, modulo
// 2^32, kept here apart from the RTL. CLEAR and register writes do not enter the reference, so the
// proof also shows that they leave the counter. The scan test enable is held low (function mode).
// The proof is by induction, so it holds from every count, including 2^32 - 1 and the wrap to 0,
// which simulation never reaches.
module result_stall_props (
  input logic        clk,
  input logic        reset,
  input logic        test_enable,
  input logic        result_stall_event,
  input logic [31:0] result_stall_count
);
  logic        seen_reset = 1'b0;
  logic [31:0] expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_reset <= 1'b1;
      expected <= 32'd0;
    end else if (result_stall_event) begin
      expected <= expected + 32'd1;
    end
  end

  always_comb begin
    assume (!test_enable);
    if (seen_reset) assert (result_stall_count == expected);
  end
endmodule

bind ksip_regs result_stall_props u_result_stall_props (
  .clk                (clk),
  .reset              (reset),
  .test_enable        (test_enable),
  .result_stall_event (result_stall_event),
  .result_stall_count (result_stall_count)
);
