// Datapath of the slice: multiplier lanes, accumulators, reducers and result queue.
module ksip_datapath #(
  parameter int LANES       = 2,
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                beat_valid,          // D0
  input  logic [8:0]          beat_pair,
  input  logic                beat_final,
  input  logic [3:0]          beat_prime,
  input  logic [LANES*28-1:0] beat_digit,
  input  logic [LANES*56-1:0] beat_key,            // per lane {k1, k0}
  input  logic                clear_valid,
  input  logic [7:0]          clear_word,
  output logic [3:0]          prime_index,         // M3
  input  logic                prime_valid,
  input  logic [27:0]         prime_q,
  input  logic [4:0]          prime_shift,
  input  logic [36:0]         prime_mu,
  output logic                result_valid,
  input  logic                result_ready,
  output logic [LANES*28-1:0] result_data,
  output logic                credit_return,
  output logic                invalid_prime_used
);

  logic [LANES-1:0]    product_k0_valid;
  logic [LANES-1:0]    product_k1_valid;
  logic [LANES*56-1:0] product_k0;
  logic [LANES*56-1:0] product_k1;

  logic [3:0]          prime_d1;
  logic [3:0]          prime_m1;
  logic [3:0]          prime_m2;

  logic                final_next_k0;
  logic                final_next_k1;
  logic                sum_valid_k0;
  logic                sum_valid_k1;
  logic [LANES*64-1:0] sum_k0;
  logic [LANES*64-1:0] sum_k1;

  logic                invalid_prime_k1;
  logic                residue_valid_k0;
  logic                residue_valid_k1;
  logic [LANES*28-1:0] residue_k0;
  logic [LANES*28-1:0] residue_k1;

  // MULTIPLIER LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ksip_lane u_lane (
      .clk              (clk),
      .reset            (reset),
      .test_enable      (test_enable),
      .beat_valid       (beat_valid),
      .beat_digit       (beat_digit[28*lane +: 28]),
      .beat_key         (beat_key[56*lane +: 56]),
      .product_k0_valid (product_k0_valid[lane]),
      .product_k0       (product_k0[56*lane +: 56]),
      .product_k1_valid (product_k1_valid[lane]),
      .product_k1       (product_k1[56*lane +: 56])
    );
  end

  // PRIME INDEX
  // Runs free with the beat, so the table sees the index of the beat at M3.
  always_ff @(posedge clk) begin
    prime_d1 <= beat_prime;
    prime_m1 <= prime_d1;
    prime_m2 <= prime_m1;
    prime_index <= prime_m2;
  end

  // ACCUMULATORS
  ksip_accumulator #(
    .LANES (LANES)
  ) u_accumulator_k0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .beat_valid  (beat_valid),
    .beat_pair   (beat_pair),
    .beat_final  (beat_final),
    .product     (product_k0),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .final_next  (final_next_k0),
    .sum_valid   (sum_valid_k0),
    .sum         (sum_k0)
  );

  ksip_accumulator #(
    .LANES (LANES)
  ) u_accumulator_k1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .beat_valid  (beat_valid),
    .beat_pair   (beat_pair),
    .beat_final  (beat_final),
    .product     (product_k1),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .final_next  (final_next_k1),
    .sum_valid   (sum_valid_k1),
    .sum         (sum_k1)
  );

  // REDUCERS
  ksip_reducer #(
    .LANES (LANES)
  ) u_reducer_k0 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .final_next    (final_next_k0),
    .prime_valid   (prime_valid),
    .prime_q       (prime_q),
    .prime_shift   (prime_shift),
    .prime_mu      (prime_mu),
    .sum_valid     (sum_valid_k0),
    .sum           (sum_k0),
    .invalid_prime (invalid_prime_used),
    .residue_valid (residue_valid_k0),
    .residue       (residue_k0)
  );

  ksip_reducer #(
    .LANES (LANES)
  ) u_reducer_k1 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .final_next    (final_next_k1),
    .prime_valid   (prime_valid),
    .prime_q       (prime_q),
    .prime_shift   (prime_shift),
    .prime_mu      (prime_mu),
    .sum_valid     (sum_valid_k1),
    .sum           (sum_k1),
    .invalid_prime (invalid_prime_k1),
    .residue_valid (residue_valid_k1),
    .residue       (residue_k1)
  );

  // RESULT QUEUE
  ksip_result_queue #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_result_queue (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .in_valid      (residue_valid_k0),
    .in_data0      (residue_k0),
    .in_data1      (residue_k1),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .credit_return (credit_return)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (product_k0_valid == product_k1_valid)
        else $error("multiplier lanes out of step");
      assert ((final_next_k0 == final_next_k1) && (sum_valid_k0 == sum_valid_k1))
        else $error("accumulators out of step");
      assert ((residue_valid_k0 == residue_valid_k1) && (invalid_prime_used == invalid_prime_k1))
        else $error("reducers out of step");
    end
  end

endmodule
