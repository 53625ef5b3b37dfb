// Multiplier lane: one digit times both key components.
module ksip_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        beat_valid,
  input  logic [27:0] beat_digit,
  input  logic [55:0] beat_key,       // {k1, k0}
  output logic        product_k0_valid,
  output logic [55:0] product_k0,
  output logic        product_k1_valid,
  output logic [55:0] product_k1
);

  logic        valid;
  logic [27:0] digit;
  logic [27:0] key0;
  logic [27:0] key1;
  logic        digit_clk;
  logic        key0_clk;
  logic        key1_clk;

  // D1 REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= beat_valid;
  end

  // Separate gates let the key registers sit by their own multipliers.
  ksip_clock_gate u_gate_digit (
    .clk         (clk),
    .enable      (beat_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (digit_clk)
  );

  ksip_clock_gate u_gate_key0 (
    .clk         (clk),
    .enable      (beat_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (key0_clk)
  );

  ksip_clock_gate u_gate_key1 (
    .clk         (clk),
    .enable      (beat_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (key1_clk)
  );

  always_ff @(posedge digit_clk) begin
    digit <= beat_digit;
  end

  always_ff @(posedge key0_clk) begin
    key0 <= beat_key[27:0];
  end

  always_ff @(posedge key1_clk) begin
    key1 <= beat_key[55:28];
  end

  // MULTIPLIERS
  ksip_multiplier u_mul_k0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .in_valid    (valid),
    .a           (digit),
    .b           (key0),
    .out_valid   (product_k0_valid),
    .product     (product_k0)
  );

  ksip_multiplier u_mul_k1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .in_valid    (valid),
    .a           (digit),
    .b           (key1),
    .out_valid   (product_k1_valid),
    .product     (product_k1)
  );

endmodule
