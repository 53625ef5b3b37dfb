// Result queue and output register.
module ksip_result_queue #(
  parameter int LANES       = 2,
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                in_valid,
  input  logic [LANES*28-1:0] in_data0,       // component 0 beat
  input  logic [LANES*28-1:0] in_data1,       // component 1 beat, queued a cycle behind component 0
  output logic                result_valid,
  input  logic                result_ready,
  output logic [LANES*28-1:0] result_data,
  output logic                credit_return
);

  localparam int WIDTH         = LANES * 28;
  localparam int ENTRIES       = QUEUE_DEPTH - 1;  // the output register holds one more
  localparam int POINTER_WIDTH = ENTRIES > 1 ? $clog2(ENTRIES) : 1;
  localparam int COUNT_WIDTH   = $clog2(ENTRIES + 1);

  if (QUEUE_DEPTH < 2) begin : gen_depth_check
    $fatal(1, "ksip_result_queue needs QUEUE_DEPTH of at least 2");
  end

  logic                     second_valid;
  logic [WIDTH-1:0]         second_data;
  logic                     second_clk;

  logic                     write_valid;
  logic [WIDTH-1:0]         write_data;

  logic [WIDTH-1:0]         entry_data [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     empty;

  logic                     load;
  logic                     bypass;
  logic                     push;
  logic                     pop;
  logic                     output_enable;
  logic                     output_clk;

  // COMPONENT 1 DELAY
  always_ff @(posedge clk) begin
    if (reset)
      second_valid <= 1'b0;
    else
      second_valid <= in_valid;
  end

  ksip_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= in_data1;
  end

  assign write_valid = in_valid | second_valid;
  assign write_data = in_valid ? in_data0 : second_data;

  // QUEUE ENTRIES
  // The entry at the write pointer is written on every arriving beat, even one
  // that bypasses to the output register, so that no entry gate waits for
  // result_ready.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    ksip_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((write_valid & (write_pointer == POINTER_WIDTH'(entry))) | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry_data[entry] = data;
  end

  // QUEUE CONTROL
  assign empty = (count == '0);
  assign load = ~result_valid | result_ready;
  assign bypass = load & empty & write_valid;
  assign push = write_valid & ~bypass;
  assign pop = load & ~empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // OUTPUT REGISTER
  assign output_enable = (load & (write_valid | ~empty)) | reset;

  ksip_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (empty)
      result_data <= write_data;
    else
      result_data <= entry_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      result_valid <= ~load | write_valid | ~empty;
      credit_return <= result_valid & result_ready;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(in_valid && second_valid))
        else $error("result beats of two final beats overlap");
      assert (!(push && !pop && count == COUNT_WIDTH'(ENTRIES)))
        else $error("result queue overflow");
    end
  end

endmodule
