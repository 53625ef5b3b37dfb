// Nine-stage Barrett reduction of a 64-bit sum to a canonical residue.
module ksip_barrett (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [63:0] in_sum,
  input  logic [27:0] in_q,
  input  logic [4:0]  in_shift,
  input  logic [36:0] in_mu,
  input  logic        in_zero,
  output logic        out_valid,
  output logic [27:0] out_residue
);

  localparam int STAGES = 9;
  localparam int MU_BITS = 37;
  localparam int QUOTIENT_WIDTH = 67;   // product bits above 66 never reach the 30 quotient bits in use
  localparam int QUOTIENT_ROWS = 19;   // radix-4 digits of mu, the top one never negative
  localparam int QUOTIENT_CUT_LEVEL = 5;   // 3:2 levels of the quotient tree before its register
  localparam int RESIDUE_WIDTH = 30;
  localparam int RESIDUE_ROWS = 15;   // radix-4 digits of q
  localparam int RESIDUE_CUT_LEVEL = 4;   // 3:2 levels of the residue tree before its register
  localparam int ADD_WIDTH = 38;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int QUOTIENT_LEVELS = levels_to_two(QUOTIENT_ROWS);
  localparam int QUOTIENT_CUT_ROWS = rows_after(QUOTIENT_ROWS, QUOTIENT_CUT_LEVEL);
  localparam int RESIDUE_LEVELS = levels_to_two(RESIDUE_ROWS);
  localparam int RESIDUE_CUT_ROWS = rows_after(RESIDUE_ROWS, RESIDUE_CUT_LEVEL);

  // 3:2 compressor rows for the two trees
  function automatic logic [QUOTIENT_WIDTH-1:0] quotient_save_sum(input logic [QUOTIENT_WIDTH-1:0] x, input logic [QUOTIENT_WIDTH-1:0] y, input logic [QUOTIENT_WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [QUOTIENT_WIDTH-1:0] quotient_save_carry(input logic [QUOTIENT_WIDTH-1:0] x, input logic [QUOTIENT_WIDTH-1:0] y, input logic [QUOTIENT_WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [RESIDUE_WIDTH-1:0] residue_save_sum(input logic [RESIDUE_WIDTH-1:0] x, input logic [RESIDUE_WIDTH-1:0] y, input logic [RESIDUE_WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [RESIDUE_WIDTH-1:0] residue_save_carry(input logic [RESIDUE_WIDTH-1:0] x, input logic [RESIDUE_WIDTH-1:0] y, input logic [RESIDUE_WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Kogge-Stone adder with carry-in, operands zero-extended to ADD_WIDTH
  function automatic logic [ADD_WIDTH-1:0] prefix_add(input logic [ADD_WIDTH-1:0] x, input logic [ADD_WIDTH-1:0] y, input logic carry_in);
    logic [ADD_WIDTH-1:0] carry_generate;
    logic [ADD_WIDTH-1:0] carry_propagate;
    logic [ADD_WIDTH-1:0] next_generate;
    carry_propagate = x ^ y;
    carry_generate = (x & y) | {{(ADD_WIDTH-1){1'b0}}, carry_propagate[0] & carry_in};
    for (int distance = 1; distance < ADD_WIDTH; distance = 2 * distance) begin
      next_generate = carry_generate | (carry_propagate & (carry_generate << distance));
      carry_propagate = carry_propagate & (carry_propagate << distance);
      carry_generate = next_generate;
    end
    return x ^ y ^ {carry_generate[ADD_WIDTH-2:0], carry_in};
  endfunction

  // VALID PIPELINE AND CLOCK GATES

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid[STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_gate
    logic load;

    if (stage == 0) begin : g_first
      assign load = in_valid;
    end else begin : g_next
      assign load = valid[stage-1];
    end

    ksip_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // STAGE 1 SHIFT

  logic [MU_BITS-1:0]       stage1_dividend;
  logic [MU_BITS-1:0]       stage1_mu;
  logic [27:0]              stage1_q;
  logic [RESIDUE_WIDTH-1:0] stage1_low;
  logic                     stage1_zero;

  always_ff @(posedge stage_clk[0]) begin
    stage1_dividend <= MU_BITS'(in_sum >> in_shift);
    stage1_mu <= in_mu;
    stage1_q <= in_q;
    stage1_low <= in_sum[RESIDUE_WIDTH-1:0];
    stage1_zero <= in_zero;
  end

  // QUOTIENT TREE, STAGES 2 AND 3

  // A negative Booth row is the inverted multiple plus one. The one enters the next row in a
  // free column, and the sign extension is replaced by the usual constant ones.
  logic [MU_BITS+1:0]        mu_recoded;
  logic [QUOTIENT_ROWS-1:0]  quotient_negative;
  logic [QUOTIENT_WIDTH-1:0] quotient_partial [QUOTIENT_ROWS];
  logic [QUOTIENT_WIDTH-1:0] stage2_rows [QUOTIENT_CUT_ROWS];

  assign mu_recoded = {1'b0, stage1_mu, 1'b0};

  for (genvar row = 0; row < QUOTIENT_ROWS; row++) begin : g_quotient_partial
    logic [2:0]       window;
    logic             one;
    logic             two;
    logic [MU_BITS:0] multiple;

    assign window = mu_recoded[2*row+2 -: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] ^ window[1]) & ~(window[1] ^ window[0]);
    assign quotient_negative[row] = window[2];
    assign multiple = (({1'b0, stage1_dividend} & {(MU_BITS+1){one}}) | ({stage1_dividend, 1'b0} & {(MU_BITS+1){two}})) ^ {(MU_BITS+1){quotient_negative[row]}};

    if (row == 0) begin : g_first
      assign quotient_partial[row] = QUOTIENT_WIDTH'({~quotient_negative[row], quotient_negative[row], quotient_negative[row], multiple});
    end else begin : g_next
      assign quotient_partial[row] = (QUOTIENT_WIDTH'({1'b1, ~quotient_negative[row], multiple}) << (2*row)) | (QUOTIENT_WIDTH'(quotient_negative[row-1]) << (2*row-2));
    end
  end

  for (genvar level = 0; level < QUOTIENT_LEVELS; level++) begin : g_quotient_level
    localparam int IN_ROWS = rows_after(QUOTIENT_ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [QUOTIENT_WIDTH-1:0] rows [IN_ROWS];
    logic [QUOTIENT_WIDTH-1:0] reduced [2*GROUPS + IN_ROWS%3];

    if (level == 0) begin : g_first
      assign rows = quotient_partial;
    end else if (level == QUOTIENT_CUT_LEVEL) begin : g_registered
      assign rows = stage2_rows;
    end else begin : g_next
      assign rows = g_quotient_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign reduced[2*group] = quotient_save_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
      assign reduced[2*group+1] = quotient_save_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign reduced[2*GROUPS+rest] = rows[3*GROUPS+rest];
    end
  end

  logic [27:0]              stage2_q;
  logic [RESIDUE_WIDTH-1:0] stage2_low;
  logic                     stage2_zero;

  always_ff @(posedge stage_clk[1]) begin
    for (int row = 0; row < QUOTIENT_CUT_ROWS; row++) begin
      stage2_rows[row] <= g_quotient_level[QUOTIENT_CUT_LEVEL-1].reduced[row];
    end
    stage2_q <= stage1_q;
    stage2_low <= stage1_low;
    stage2_zero <= stage1_zero;
  end

  // Only the carry out of the low 37 product bits is kept
  logic [QUOTIENT_WIDTH-1:0] quotient_sum;
  logic [QUOTIENT_WIDTH-1:0] quotient_carry;
  logic [ADD_WIDTH-1:0]      low_total;

  assign quotient_sum = g_quotient_level[QUOTIENT_LEVELS-1].reduced[0];
  assign quotient_carry = g_quotient_level[QUOTIENT_LEVELS-1].reduced[1];
  assign low_total = prefix_add(ADD_WIDTH'(quotient_sum[MU_BITS-1:0]), ADD_WIDTH'(quotient_carry[MU_BITS-1:0]), 1'b0);

  logic [RESIDUE_WIDTH-1:0] stage3_sum;
  logic [RESIDUE_WIDTH-1:0] stage3_carry;
  logic                     stage3_low_carry;
  logic [27:0]              stage3_q;
  logic [RESIDUE_WIDTH-1:0] stage3_low;
  logic                     stage3_zero;

  always_ff @(posedge stage_clk[2]) begin
    stage3_sum <= quotient_sum[QUOTIENT_WIDTH-1:MU_BITS];
    stage3_carry <= quotient_carry[QUOTIENT_WIDTH-1:MU_BITS];
    stage3_low_carry <= low_total[MU_BITS];
    stage3_q <= stage2_q;
    stage3_low <= stage2_low;
    stage3_zero <= stage2_zero;
  end

  // STAGE 4 QUOTIENT ESTIMATE

  logic [RESIDUE_WIDTH-1:0] quotient_total;
  logic [RESIDUE_WIDTH-1:0] stage4_quotient;   // low bits of qhat, enough for the residue mod 2^30
  logic [27:0]              stage4_q;
  logic [RESIDUE_WIDTH-1:0] stage4_low;
  logic                     stage4_zero;

  assign quotient_total = RESIDUE_WIDTH'(prefix_add(ADD_WIDTH'(stage3_sum), ADD_WIDTH'(stage3_carry), stage3_low_carry));

  always_ff @(posedge stage_clk[3]) begin
    stage4_quotient <= quotient_total;
    stage4_q <= stage3_q;
    stage4_low <= stage3_low;
    stage4_zero <= stage3_zero;
  end

  // RESIDUE TREE, STAGES 5 AND 6

  // Booth rows again, where every sign column lies above bit 29
  logic [30:0]              q_recoded;
  logic [RESIDUE_ROWS-1:0]  residue_negative;
  logic [RESIDUE_WIDTH-1:0] residue_partial [RESIDUE_ROWS];
  logic [RESIDUE_WIDTH-1:0] stage5_rows [RESIDUE_CUT_ROWS];

  assign q_recoded = {2'b00, stage4_q, 1'b0};

  for (genvar row = 0; row < RESIDUE_ROWS; row++) begin : g_residue_partial
    logic [2:0]               window;
    logic                     one;
    logic                     two;
    logic [RESIDUE_WIDTH-1:0] multiple;

    assign window = q_recoded[2*row+2 -: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] ^ window[1]) & ~(window[1] ^ window[0]);
    assign residue_negative[row] = window[2];
    assign multiple = ((stage4_quotient & {RESIDUE_WIDTH{one}}) | ({stage4_quotient[RESIDUE_WIDTH-2:0], 1'b0} & {RESIDUE_WIDTH{two}})) ^ {RESIDUE_WIDTH{residue_negative[row]}};

    if (row == 0) begin : g_first
      assign residue_partial[row] = multiple;
    end else begin : g_next
      assign residue_partial[row] = (multiple << (2*row)) | (RESIDUE_WIDTH'(residue_negative[row-1]) << (2*row-2));
    end
  end

  for (genvar level = 0; level < RESIDUE_LEVELS; level++) begin : g_residue_level
    localparam int IN_ROWS = rows_after(RESIDUE_ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [RESIDUE_WIDTH-1:0] rows [IN_ROWS];
    logic [RESIDUE_WIDTH-1:0] reduced [2*GROUPS + IN_ROWS%3];

    if (level == 0) begin : g_first
      assign rows = residue_partial;
    end else if (level == RESIDUE_CUT_LEVEL) begin : g_registered
      assign rows = stage5_rows;
    end else begin : g_next
      assign rows = g_residue_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign reduced[2*group] = residue_save_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
      assign reduced[2*group+1] = residue_save_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign reduced[2*GROUPS+rest] = rows[3*GROUPS+rest];
    end
  end

  logic [27:0]              stage5_q;
  logic [RESIDUE_WIDTH-1:0] stage5_low;
  logic                     stage5_zero;

  always_ff @(posedge stage_clk[4]) begin
    for (int row = 0; row < RESIDUE_CUT_ROWS; row++) begin
      stage5_rows[row] <= g_residue_level[RESIDUE_CUT_LEVEL-1].reduced[row];
    end
    stage5_q <= stage4_q;
    stage5_low <= stage4_low;
    stage5_zero <= stage4_zero;
  end

  // x + ~s + ~c equals x - (s + c) - 2, and the 2 is added back in stage 7
  logic [RESIDUE_WIDTH-1:0] product_sum;
  logic [RESIDUE_WIDTH-1:0] product_carry;
  logic [RESIDUE_WIDTH-1:0] stage6_sum;
  logic [RESIDUE_WIDTH-1:0] stage6_carry;
  logic [27:0]              stage6_q;
  logic                     stage6_zero;

  assign product_sum = ~g_residue_level[RESIDUE_LEVELS-1].reduced[0];
  assign product_carry = ~g_residue_level[RESIDUE_LEVELS-1].reduced[1];

  always_ff @(posedge stage_clk[5]) begin
    stage6_sum <= residue_save_sum(stage5_low, product_sum, product_carry);
    stage6_carry <= residue_save_carry(stage5_low, product_sum, product_carry);
    stage6_q <= stage5_q;
    stage6_zero <= stage5_zero;
  end

  // STAGE 7 REMAINDER

  logic [RESIDUE_WIDTH-1:0] remainder_total;
  logic [RESIDUE_WIDTH-1:0] stage7_remainder;
  logic [27:0]              stage7_q;
  logic                     stage7_zero;

  assign remainder_total = RESIDUE_WIDTH'(prefix_add(ADD_WIDTH'(stage6_sum), ADD_WIDTH'(stage6_carry | RESIDUE_WIDTH'(1)), 1'b1));

  always_ff @(posedge stage_clk[6]) begin
    stage7_remainder <= remainder_total;
    stage7_q <= stage6_q;
    stage7_zero <= stage6_zero;
  end

  // STAGE 8 FIRST CORRECTION

  logic [ADD_WIDTH-1:0] first_difference;
  logic [28:0]          stage8_remainder;
  logic [27:0]          stage8_q;
  logic                 stage8_zero;

  assign first_difference = prefix_add(ADD_WIDTH'(stage7_remainder), ~ADD_WIDTH'(stage7_q), 1'b1);

  always_ff @(posedge stage_clk[7]) begin
    stage8_remainder <= first_difference[ADD_WIDTH-1] ? stage7_remainder[28:0] : first_difference[28:0];
    stage8_q <= stage7_q;
    stage8_zero <= stage7_zero;
  end

  // STAGE 9 SECOND CORRECTION

  logic [ADD_WIDTH-1:0] second_difference;
  logic [27:0]          corrected;

  assign second_difference = prefix_add(ADD_WIDTH'(stage8_remainder), ~ADD_WIDTH'(stage8_q), 1'b1);
  assign corrected = second_difference[ADD_WIDTH-1] ? stage8_remainder[27:0] : second_difference[27:0];

  always_ff @(posedge stage_clk[8]) begin
    out_residue <= stage8_zero ? '0 : corrected;
  end

endmodule
