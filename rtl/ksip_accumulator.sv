// Lazy-accumulate stage of one key component.
module ksip_accumulator #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                beat_valid,   // D0
  input  logic [8:0]          beat_pair,
  input  logic                beat_final,
  input  logic [LANES*56-1:0] product,      // M3
  input  logic                clear_valid,
  input  logic [7:0]          clear_word,
  output logic                final_next,   // a final beat enters A at the next edge
  output logic                sum_valid,    // A holds a final beat
  output logic [LANES*64-1:0] sum
);

  localparam int WIDTH = LANES * 64;

  localparam int SELECT_SUM    = 0;
  localparam int SELECT_WRITE1 = 1;
  localparam int SELECT_WRITE2 = 2;
  localparam int SELECT_BANK   = 3;

  // A bank word holds both lanes' 64-bit sums, so two lanes at most.
  if (LANES < 1 || LANES > 2) begin : gen_lanes_check
    $fatal(1, "ksip_accumulator supports LANES of 1 or 2 only");
  end

  logic             d1_valid;
  logic [8:0]       d1_pair;
  logic             d1_final;
  logic             d1_clk;
  logic             hit1;
  logic             hit2;
  logic             hit3;
  logic [3:0]       select;

  logic             m1_valid;
  logic [8:0]       m1_pair;
  logic             m1_final;
  logic [3:0]       m1_select;
  logic             m1_read_even;
  logic             m1_read_odd;
  logic             m1_clk;

  logic             m2_valid;
  logic [8:0]       m2_pair;
  logic             m2_final;
  logic [3:0]       m2_select;
  logic             m2_read;
  logic             m2_clk;

  logic             m3_valid;
  logic [8:0]       m3_pair;
  logic             m3_final;
  logic [3:0]       m3_select;
  logic [WIDTH-1:0] read_data;
  logic             m3_clk;
  logic             read_clk;
  logic [WIDTH-1:0] sum_next;

  logic             a_valid;
  logic [8:0]       a_pair;
  logic             a_final;
  logic [WIDTH-1:0] a_sum;
  logic             a_write_even;
  logic             a_write_odd;
  logic             a_clk;

  logic             w1_valid;
  logic [WIDTH-1:0] w1_data;
  logic [WIDTH-1:0] w2_data;
  logic             w1_clk;
  logic             w2_clk;

  logic             clear;
  logic [7:0]       clear_address;
  logic             clear_clk;

  logic             even_enable;
  logic             even_write;
  logic [7:0]       even_address;
  logic [127:0]     even_data;
  logic             odd_enable;
  logic             odd_write;
  logic [7:0]       odd_address;
  logic [127:0]     odd_data;
  logic [127:0]     bank_write_data;

  // D1 STAGE
  always_ff @(posedge clk) begin
    if (reset)
      d1_valid <= 1'b0;
    else
      d1_valid <= beat_valid;
  end

  ksip_clock_gate u_gate_d1 (
    .clk         (clk),
    .enable      (beat_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_pair <= beat_pair;
    d1_final <= beat_final;
  end

  // Forwarding sources, nearest first
  assign hit1 = m1_valid & (d1_pair == m1_pair);
  assign hit2 = m2_valid & (d1_pair == m2_pair);
  assign hit3 = m3_valid & (d1_pair == m3_pair);

  // A hit on a final beat selects nothing, because its write-back is zero.
  assign select[SELECT_SUM] = hit1 & ~m1_final;
  assign select[SELECT_WRITE1] = ~hit1 & hit2;
  assign select[SELECT_WRITE2] = ~hit1 & ~hit2 & hit3;
  assign select[SELECT_BANK] = ~hit1 & ~hit2 & ~hit3;

  // M1 STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
      m1_read_even <= 1'b0;
      m1_read_odd <= 1'b0;
    end else begin
      m1_valid <= d1_valid;
      m1_read_even <= d1_valid & select[SELECT_BANK] & ~d1_pair[0];
      m1_read_odd <= d1_valid & select[SELECT_BANK] & d1_pair[0];
    end
  end

  ksip_clock_gate u_gate_m1 (
    .clk         (clk),
    .enable      (d1_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_pair <= d1_pair;
    m1_final <= d1_final;
    m1_select <= select;
  end

  // M2 STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      m2_valid <= 1'b0;
      m2_read <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
      m2_read <= m1_read_even | m1_read_odd;
    end
  end

  ksip_clock_gate u_gate_m2 (
    .clk         (clk),
    .enable      (m1_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_pair <= m1_pair;
    m2_final <= m1_final;
    m2_select <= m1_select;
  end

  // M3 STAGE
  always_ff @(posedge clk) begin
    if (reset)
      m3_valid <= 1'b0;
    else
      m3_valid <= m2_valid;
  end

  ksip_clock_gate u_gate_m3 (
    .clk         (clk),
    .enable      (m2_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    m3_pair <= m2_pair;
    m3_final <= m2_final;
    m3_select <= m2_select;
  end

  // The macro output is undefined after a cycle without a read, so the
  // register loads only in the cycle after a real one.
  ksip_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (m2_read | reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (m2_pair[0])
      read_data <= odd_data[WIDTH-1:0];
    else
      read_data <= even_data[WIDTH-1:0];
  end

  // FORWARD AND ADD
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_add
    logic [63:0] operand;

    assign operand = ({64{m3_select[SELECT_SUM]}} & a_sum[64*lane +: 64])
                   | ({64{m3_select[SELECT_WRITE1]}} & w1_data[64*lane +: 64])
                   | ({64{m3_select[SELECT_WRITE2]}} & w2_data[64*lane +: 64])
                   | ({64{m3_select[SELECT_BANK]}} & read_data[64*lane +: 64]);
    assign sum_next[64*lane +: 64] = operand + {8'b0, product[56*lane +: 56]};
  end

  // A STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_write_even <= 1'b0;
      a_write_odd <= 1'b0;
    end else begin
      a_valid <= m3_valid;
      a_write_even <= m3_valid & ~m3_pair[0];
      a_write_odd <= m3_valid & m3_pair[0];
    end
  end

  ksip_clock_gate u_gate_a (
    .clk         (clk),
    .enable      (m3_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_pair <= m3_pair;
    a_final <= m3_final;
    a_sum <= sum_next;
  end

  assign final_next = m3_valid & m3_final;
  assign sum_valid = a_valid & a_final;
  assign sum = a_sum;

  // WRITE-BACK HISTORY
  always_ff @(posedge clk) begin
    if (reset)
      w1_valid <= 1'b0;
    else
      w1_valid <= a_valid;
  end

  ksip_clock_gate u_gate_w1 (
    .clk         (clk),
    .enable      (a_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (w1_clk)
  );

  always_ff @(posedge w1_clk) begin
    w1_data <= a_sum & {WIDTH{~a_final}};
  end

  ksip_clock_gate u_gate_w2 (
    .clk         (clk),
    .enable      (w1_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (w2_clk)
  );

  always_ff @(posedge w2_clk) begin
    w2_data <= w1_data;
  end

  // CLEAR SWEEP
  // The request is registered before it fans out to the banks, so a sweep word
  // is written at the second edge after clear_valid.
  always_ff @(posedge clk) begin
    if (reset)
      clear <= 1'b0;
    else
      clear <= clear_valid;
  end

  ksip_clock_gate u_gate_clear (
    .clk         (clk),
    .enable      (clear_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk) begin
    clear_address <= clear_word;
  end

  // BANKS
  // A final beat stores zero, which leaves the pair clear for the next tile.
  assign bank_write_data = 128'({a_sum & {WIDTH{~(a_final | clear)}}});

  assign even_enable = m1_read_even | a_write_even | clear;
  assign even_write = a_write_even | clear;
  assign even_address = m1_read_even ? m1_pair[8:1] : (clear ? clear_address : a_pair[8:1]);

  assign odd_enable = m1_read_odd | a_write_odd | clear;
  assign odd_write = a_write_odd | clear;
  assign odd_address = m1_read_odd ? m1_pair[8:1] : (clear ? clear_address : a_pair[8:1]);

  ksip_bank_ram u_bank_even (
    .clk          (clk),
    .enable       (even_enable),
    .write_enable (even_write),
    .address      (even_address),
    .write_data   (bank_write_data),
    .read_data    (even_data)
  );

  ksip_bank_ram u_bank_odd (
    .clk          (clk),
    .enable       (odd_enable),
    .write_enable (odd_write),
    .address      (odd_address),
    .write_data   (bank_write_data),
    .read_data    (odd_data)
  );

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(m1_read_even && even_write))
        else $error("even bank read and written in one cycle");
      assert (!(m1_read_odd && odd_write))
        else $error("odd bank read and written in one cycle");
      assert (!(clear && (a_write_even || a_write_odd)))
        else $error("clear sweep met a write-back");
    end
  end

endmodule
