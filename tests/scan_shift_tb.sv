// Scan shift through every chain of a gate-level netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int MARGIN = 64;
  localparam int EDGES = LONGEST_CHAIN + MARGIN;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [8:0] scan_in;
  wire  [8:0] scan_out;
  logic [8:0] stream [EDGES + 1];

  // SHIFT MODE
  ksip dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (1'b1),
    .cfg_rst_n    (1'b1),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .key_valid    (1'b0),
    .key_data     ('0),
    .digit_valid  (1'b0),
    .digit_data   ('0),
    .digit_prime  ('0),
    .digit_last   (1'b0),
    .result_ready (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     ('0),
    .reg_wdata    ('0),
    .key_ready    (),
    .digit_ready  (),
    .result_valid (),
    .result_data  (),
    .reg_ack      (),
    .reg_rdata    ()
  );

  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  // STIMULUS AND COMPARE
  // Edge e loads the bit driven before it, so after edge e the chain of length L shows the bit
  // that edge e-L+1 loaded, inverted once per inverting stage.
  int seed = 1;
  int compared [9];
  int errors [9];
  int failed = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    scan_in = 9'($urandom);
    stream[0] = scan_in;

    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < 9; chain++) begin
        int source;
        logic expected;
        source = edge_index - CHAIN_LENGTH[16*chain +: 16] + 1;
        if (source < 0)
          continue;
        expected = stream[source][chain] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3)
            $display("chain %0d: edge %0d gave %b, expected %b", chain, edge_index, scan_out[chain], expected);
          errors[chain]++;
        end
      end
      scan_in = 9'($urandom);
      stream[edge_index + 1] = scan_in;
    end

    // SUMMARY
    for (int chain = 0; chain < 9; chain++) begin
      $display("chain %0d  length %4d  compared %4d  errors %4d", chain, CHAIN_LENGTH[16*chain +: 16], compared[chain], errors[chain]);
      if (errors[chain] > 0 || compared[chain] < MARGIN)
        failed = 1;
    end
    $display("scan shift %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
