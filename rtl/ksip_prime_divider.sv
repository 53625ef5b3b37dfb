// Serial restoring divider that derives the Barrett shift and mu of a new prime.
module ksip_prime_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        start,
  input  logic [27:0] q,
  output logic        busy,
  output logic        done,
  output logic [4:0]  shift,
  output logic [36:0] mu
);

  localparam int MU_BITS = 37;

  logic [4:0]  leading;
  logic [5:0]  count;   // quotient bits still to come, less one
  logic [27:0] remainder;
  logic [28:0] doubled;
  logic [27:0] difference;
  logic        quotient_bit;
  logic        last;
  logic        divider_clk;

  // LEADING ONE OF Q

  always_comb begin
    leading = '0;
    for (int position = 0; position < 28; position++) begin
      if (q[position]) begin
        leading = 5'(position);
      end
    end
  end

  // CONTROL

  assign last = (count == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      busy <= start | (busy & ~last);
      done <= busy & ~start & last;
    end
  end

  // DIVISION STEP

  // The remainder starts at 2^s, which is below q because q is odd and at least 3
  assign doubled = {remainder, 1'b0};
  assign quotient_bit = (doubled >= {1'b0, q});
  assign difference = doubled[27:0] - q;

  ksip_clock_gate u_gate (
    .clk         (clk),
    .enable      (start | busy | reset),
    .test_enable (test_enable),
    .gated_clk   (divider_clk)
  );

  // The shift follows q, which is held until done. Mu takes a bit on every step and is
  // fully replaced after 37 steps, so neither needs an enable of its own.
  always_ff @(posedge divider_clk) begin
    shift <= leading;
    mu <= {mu[MU_BITS-2:0], quotient_bit};
    if (start) begin
      remainder <= 28'(1) << leading;
      count <= 6'(MU_BITS - 1);
    end else begin
      remainder <= quotient_bit ? difference : doubled[27:0];
      count <= count - 1'b1;
    end
  end

endmodule
