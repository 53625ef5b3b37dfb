// Three-stage 28x28 unsigned multiplier with a carry-save reduction tree.
module ksip_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [27:0] a,
  input  logic [27:0] b,
  output logic        out_valid,
  output logic [55:0] product
);

  localparam int WIDTH = 56;
  localparam int ROWS = 15;   // radix-4 digits of b, the top one never negative
  localparam int SELECT_BITS = 29;
  localparam int CUT_LEVEL = 4;   // 3:2 levels before the first register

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

  localparam int LEVELS = levels_to_two(ROWS);
  localparam int CUT_ROWS = rows_after(ROWS, CUT_LEVEL);

  function automatic logic [WIDTH-1:0] save_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] save_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Kogge-Stone carry-propagate adder
  function automatic logic [WIDTH-1:0] prefix_add(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y);
    logic [WIDTH-1:0] carry_generate;
    logic [WIDTH-1:0] carry_propagate;
    logic [WIDTH-1:0] next_generate;
    carry_generate = x & y;
    carry_propagate = x ^ y;
    for (int distance = 1; distance < WIDTH; distance = 2 * distance) begin
      next_generate = carry_generate | (carry_propagate & (carry_generate << distance));
      carry_propagate = carry_propagate & (carry_propagate << distance);
      carry_generate = next_generate;
    end
    return x ^ y ^ (carry_generate << 1);
  endfunction

  // VALID PIPELINE

  logic [2:0] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
    end
  end

  assign out_valid = valid[2];

  // CLOCK GATES

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  ksip_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  ksip_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid[0] | reset),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  ksip_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid[1] | reset),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // BOOTH PARTIAL PRODUCTS

  // A negative row is the inverted multiple plus one. The one enters the next row in a free
  // column, and the sign extension is replaced by the usual constant ones.
  logic [30:0]      recoded;
  logic [ROWS-1:0]  negative;
  logic [WIDTH-1:0] partial [ROWS];

  assign recoded = {2'b00, b, 1'b0};

  for (genvar row = 0; row < ROWS; row++) begin : g_partial
    logic [2:0]             window;
    logic                   one;
    logic                   two;
    logic [SELECT_BITS-1:0] multiple;

    assign window = recoded[2*row+2 -: 3];
    assign one = window[1] ^ window[0];
    assign two = (window[2] ^ window[1]) & ~(window[1] ^ window[0]);
    assign negative[row] = window[2];
    assign multiple = (({1'b0, a} & {SELECT_BITS{one}}) | ({a, 1'b0} & {SELECT_BITS{two}})) ^ {SELECT_BITS{negative[row]}};

    if (row == 0) begin : g_first
      assign partial[row] = WIDTH'({~negative[row], negative[row], negative[row], multiple});
    end else begin : g_next
      assign partial[row] = (WIDTH'({1'b1, ~negative[row], multiple}) << (2*row)) | (WIDTH'(negative[row-1]) << (2*row-2));
    end
  end

  // 3:2 TREE

  logic [WIDTH-1:0] stage1_rows [CUT_ROWS];
  logic [WIDTH-1:0] stage2_sum;
  logic [WIDTH-1:0] stage2_carry;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int GROUPS = IN_ROWS / 3;

    logic [WIDTH-1:0] rows [IN_ROWS];
    logic [WIDTH-1:0] reduced [2*GROUPS + IN_ROWS%3];

    if (level == 0) begin : g_first
      assign rows = partial;
    end else if (level == CUT_LEVEL) begin : g_registered
      assign rows = stage1_rows;
    end else begin : g_next
      assign rows = g_level[level-1].reduced;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign reduced[2*group] = save_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
      assign reduced[2*group+1] = save_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign reduced[2*GROUPS+rest] = rows[3*GROUPS+rest];
    end
  end

  // STAGE 1 AND 2 REGISTERS

  always_ff @(posedge stage1_clk) begin
    for (int row = 0; row < CUT_ROWS; row++) begin
      stage1_rows[row] <= g_level[CUT_LEVEL-1].reduced[row];
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_sum <= g_level[LEVELS-1].reduced[0];
    stage2_carry <= g_level[LEVELS-1].reduced[1];
  end

  // STAGE 3 CARRY-PROPAGATE ADD

  always_ff @(posedge stage3_clk) begin
    product <= prefix_add(stage2_sum, stage2_carry);
  end

endmodule
