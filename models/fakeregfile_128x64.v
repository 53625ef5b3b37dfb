// Behavioural model of the fakeregfile_128x64 macro, written from its LEF pins.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  integer word;

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'b1)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      // An unknown write enable may hit any word
      for (word = 0; word < 128; word = word + 1)
        mem[word] <= {64{1'bx}};
    end
  end

endmodule
