// Reset of a gate-level netlist from unknown flop state.
`timescale 1ns / 1ps

module reset_tb #(
  parameter int CORE_DELAY = 0          // core synchronizer flops beyond two
);

  localparam real RESET_LENGTH = 32.0;
  localparam int CORE_EFFECT = 4 + CORE_DELAY;  // clk edges until the stream outputs are low
  localparam real CONFIG_EFFECT = 16.0;  // four cfg_clk edges until reg_ack is low
  localparam int READ_EDGE = 300;       // register reads start once digit_ready has had its window

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic digit_valid = 1'b0;
  logic reg_req = 1'b0;
  logic [7:0] reg_addr = '0;
  wire  [31:0] reg_rdata;
  wire  key_ready;
  wire  digit_ready;
  wire  result_valid;
  wire  reg_ack;

  // FUNCTIONAL MODE, STREAMS IDLE
  ksip dut (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .key_valid    (key_valid),
    .key_data     ('0),
    .digit_valid  (digit_valid),
    .digit_data   ('0),
    .digit_prime  ('0),
    .digit_last   (1'b0),
    .result_ready (1'b1),
    .reg_req      (reg_req),
    .reg_write    (1'b0),
    .reg_addr     (reg_addr),
    .reg_wdata    ('0),
    .key_ready    (key_ready),
    .digit_ready  (digit_ready),
    .result_valid (result_valid),
    .result_data  (),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // CLOCKS AND RESETS
  // clk rises at 0.5 ns and cfg_clk at 2.25 ns, so the samples at whole nanoseconds never meet an edge
  always #0.5 clk = ~clk;

  initial begin
    #0.25;
    forever #2 cfg_clk = ~cfg_clk;
  end

  initial begin
    #RESET_LENGTH;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  // EDGES
  int edge_index = -1;
  int release_edge = -1;
  int key_rise = -1;
  int digit_rise = -1;
  bit key_sent = 1'b0;

  always @(posedge clk) begin
    edge_index++;
    if (rst_n === 1'b1 && release_edge < 0)
      release_edge = edge_index;
    if (key_valid && key_ready === 1'b1)
      key_sent = 1'b1;
  end

  // One key transfer, so that a key pair is held when the sweep ends
  always @(negedge clk)
    key_valid <= key_ready === 1'b1 && !key_sent;

  // CHECKS
  // Each sample shows the outputs in the cycle after edge_index. The reduction stands in for
  // $isunknown, which Icarus gets wrong on a concatenation.
  int errors = 0;

  task automatic fail(input string message);
    if (errors < 10)
      $display("%0t ps, after edge %0d: %s", $time, edge_index, message);
    errors++;
  endtask

  always @(negedge clk) begin
    if (edge_index >= CORE_EFFECT) begin
      if ((^{key_ready, digit_ready, result_valid}) === 1'bx)
        fail($sformatf("key_ready %b digit_ready %b result_valid %b", key_ready, digit_ready, result_valid));
      if (release_edge < 0 && (key_ready || digit_ready || result_valid))
        fail("stream output high during reset");
      if (result_valid === 1'b1)
        fail("result_valid high with no final beat");
    end
    if ($realtime >= CONFIG_EFFECT) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail($sformatf("reg_ack %b", reg_ack));
      if (reg_ack === 1'b1 && edge_index < READ_EDGE)
        fail("reg_ack high with no request");
    end
    if (key_ready === 1'b1 && key_rise < 0)
      key_rise = edge_index;
    if (digit_ready === 1'b1 && digit_rise < 0)
      digit_rise = edge_index;
  end

  // REGISTER READS
  // Registers behind clock gates show whether the reset reached them
  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    int cycles;
    @(negedge cfg_clk);
    reg_addr = address;
    reg_req = 1'b1;
    for (cycles = 0; cycles < 20 && reg_ack !== 1'b1; cycles++)
      @(negedge cfg_clk);
    data = reg_rdata;
    reg_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20 && reg_ack !== 1'b0; wait_cycles++)
      @(negedge cfg_clk);
    $display("%-10s read %h, expected %h", name, data, expected);
    if (cycles == 20)
      fail($sformatf("%s read not acknowledged", name));
    else if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // READS AND SUMMARY
  initial begin
    wait (edge_index == READ_EDGE);
    read_register(8'h04, 32'h000801FF, "GEOMETRY");
    read_register(8'h0C, 32'h00000000, "STATUS");
    read_register(8'h40, 32'h00000000, "PRIME[0]");
    read_register(8'h7C, 32'h00000000, "PRIME[15]");

    // One non-final beat, so that the walk and the counters must be known to take it
    @(negedge clk);
    digit_valid = 1'b1;
    @(posedge clk);
    while (digit_ready !== 1'b1)
      @(posedge clk);
    @(negedge clk);
    digit_valid = 1'b0;
    read_register(8'h0C, 32'h00000100, "STATUS");
    read_register(8'h10, 32'h00000001, "BEAT_COUNT");
    @(negedge clk);
    $display("release at edge r = %0d, key_ready rises at r+%0d, digit_ready rises at r+%0d",
             release_edge, key_rise - release_edge, digit_rise - release_edge);
    if (key_rise < release_edge + 2 + CORE_DELAY || key_rise > release_edge + 3 + CORE_DELAY)
      fail($sformatf("key_ready does not rise at r+%0d or r+%0d", 2 + CORE_DELAY, 3 + CORE_DELAY));
    if (digit_rise < release_edge + 257 + CORE_DELAY || digit_rise > release_edge + 264 + CORE_DELAY)
      fail($sformatf("digit_ready does not rise between r+%0d and r+%0d", 257 + CORE_DELAY, 264 + CORE_DELAY));
    $display("reset %s, %0d errors", errors > 0 ? "FAIL" : "PASS", errors);
    $finish;
  end

endmodule
