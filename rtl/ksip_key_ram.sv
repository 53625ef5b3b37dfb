// Key FIFO storage: one 128x64 register file macro with separate read and write ports.
module ksip_key_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [55:0] read_data,      // valid in the cycle after a read
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [55:0] write_data
);

  logic [63:0] read_word;
  logic        unused_read_bits;

  // The key pair fills the low 56 bits and the upper byte is masked off
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_word),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({8'b0, write_data}),
    .wmask_in  ({8'b0, {56{1'b1}}})
  );

  assign read_data = read_word[55:0];
  assign unused_read_bits = ^read_word[63:56];

endmodule
