// Simulation model of the fakeram_256x128 macro with overwrite on write.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      // An unknown write enable or address may hit any word
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end else begin
        // Read before write: a write cycle returns the old word
        rd_out <= mem[addr_in];
        if (we_in)
          mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
      if (ce_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
      end
    end
  end

endmodule
