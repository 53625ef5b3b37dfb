// Two-lane front end of the Barrett reducer of one key component.
module ksip_reducer #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                final_next,     // capture the prime entry at the next edge
  input  logic                prime_valid,
  input  logic [27:0]         prime_q,
  input  logic [4:0]          prime_shift,
  input  logic [36:0]         prime_mu,
  input  logic                sum_valid,      // A holds a final beat
  input  logic [LANES*64-1:0] sum,
  output logic                invalid_prime,  // with sum_valid
  output logic                residue_valid,
  output logic [LANES*28-1:0] residue
);

  localparam int STAGES = 9;

  logic              entry_valid;
  logic [27:0]       entry_q;
  logic [4:0]        entry_shift;
  logic [36:0]       entry_mu;
  logic              entry_clk;

  logic              reduce_valid;
  logic [63:0]       reduce_sum;
  logic              reduce_out_valid;
  logic [27:0]       reduce_out_residue;

  logic [STAGES-1:0] lane0_marker;
  logic [27:0]       lane0_residue;
  logic              lane0_clk;

  // PRIME ENTRY
  always_ff @(posedge clk) begin
    if (reset)
      invalid_prime <= 1'b0;
    else
      invalid_prime <= final_next & ~prime_valid;
  end

  ksip_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (final_next | reset),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_valid <= prime_valid;
    entry_q <= prime_q;
    entry_shift <= prime_shift;
    entry_mu <= prime_mu;
  end

  // LANE SEQUENCING
  // Lane 0 goes straight in, lane 1 waits one cycle. The entry stays put for
  // that cycle because final beats are at least two cycles apart.
  if (LANES == 2) begin : gen_hold
    logic        hold_valid;
    logic [63:0] hold_sum;
    logic        hold_clk;

    always_ff @(posedge clk) begin
      if (reset)
        hold_valid <= 1'b0;
      else
        hold_valid <= sum_valid;
    end

    ksip_clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (sum_valid | reset),
      .test_enable (test_enable),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_sum <= sum[64 +: 64];
    end

    assign reduce_valid = sum_valid | hold_valid;
    assign reduce_sum = hold_valid ? hold_sum : sum[63:0];

    always_ff @(posedge clk) begin
      if (!reset)
        assert (!(sum_valid && hold_valid))
          else $error("final beats less than two cycles apart");
    end
  end else begin : gen_single
    assign reduce_valid = sum_valid;
    assign reduce_sum = sum[63:0];
  end

  ksip_barrett u_barrett (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .in_valid    (reduce_valid),
    .in_sum      (reduce_sum),
    .in_q        (entry_q),
    .in_shift    (entry_shift),
    .in_mu       (entry_mu),
    .in_zero     (~entry_valid),
    .out_valid   (reduce_out_valid),
    .out_residue (reduce_out_residue)
  );

  // RESIDUE PAIRING
  always_ff @(posedge clk) begin
    if (reset) begin
      lane0_marker <= '0;
      residue_valid <= 1'b0;
    end else begin
      lane0_marker <= {lane0_marker[STAGES-2:0], sum_valid};
      residue_valid <= lane0_marker[STAGES-1];
    end
  end

  ksip_clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (lane0_marker[STAGES-1] | reset),
    .test_enable (test_enable),
    .gated_clk   (lane0_clk)
  );

  always_ff @(posedge lane0_clk) begin
    lane0_residue <= reduce_out_residue;
  end

  if (LANES == 2) begin : gen_pair
    assign residue = {reduce_out_residue, lane0_residue};
  end else begin : gen_lane0
    assign residue = lane0_residue;
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!lane0_marker[STAGES-1] || reduce_out_valid)
        else $error("reducer output out of step with its lane marker");
  end

endmodule
