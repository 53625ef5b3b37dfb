// Prime table: sixteen Barrett entries in flops, written through the serial divider.
module ksip_prime_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        write_start,       // q and index held until done
  input  logic [3:0]  write_index,
  input  logic [27:0] write_q,
  output logic        write_done,
  output logic        write_refused,     // with write_done

  output logic        commit_request,
  input  logic        commit_window,

  input  logic [3:0]  lookup_index,
  output logic        lookup_valid,
  output logic [27:0] lookup_q,
  output logic [4:0]  lookup_shift,
  output logic [36:0] lookup_mu,

  output logic        read_valid,        // entry at write_index
  output logic [27:0] read_q
);

  localparam logic [1:0] STATE_IDLE   = 2'd0;
  localparam logic [1:0] STATE_DIVIDE = 2'd1;
  localparam logic [1:0] STATE_COMMIT = 2'd2;

  logic [1:0]  state;
  logic        rejected;
  logic        divide_start;
  logic        unused_divide_busy;
  logic        divide_done;
  logic [4:0]  divide_shift;
  logic [36:0] divide_mu;
  logic        commit;

  logic        entry_valid [16];
  logic [27:0] entry_q [16];
  logic [4:0]  entry_shift [16];
  logic [36:0] entry_mu [16];

  // WRITE SEQUENCE
  assign rejected = ~write_q[0] | (write_q < 28'd3);
  assign divide_start = (state == STATE_IDLE) & write_start & ~rejected;
  assign commit = (state == STATE_COMMIT) & commit_window;
  assign commit_request = (state == STATE_COMMIT);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      write_done <= 1'b0;
      write_refused <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (divide_start)
            state <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          if (divide_done)
            state <= STATE_COMMIT;
        end
        STATE_COMMIT: begin
          if (commit_window)
            state <= STATE_IDLE;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
      write_done <= ((state == STATE_IDLE) & write_start & rejected) | commit;
      write_refused <= (state == STATE_IDLE) & write_start & rejected;
    end
  end

  ksip_prime_divider u_divider (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .start       (divide_start),
    .q           (write_q),
    .busy        (unused_divide_busy),
    .done        (divide_done),
    .shift       (divide_shift),
    .mu          (divide_mu)
  );

  // ENTRIES
  // The divider holds shift and mu from done until its next start, and q
  // stays held by the register block, so the commit takes them directly
  for (genvar index = 0; index < 16; index++) begin : gen_entry
    logic        valid;
    logic [27:0] q;
    logic [4:0]  shift;
    logic [36:0] mu;
    logic        entry_clk;

    ksip_clock_gate u_gate (
      .clk         (clk),
      .enable      ((commit & (write_index == 4'(index))) | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset)
        valid <= 1'b0;
      else
        valid <= 1'b1;
    end

    always_ff @(posedge entry_clk) begin
      q <= write_q;
      shift <= divide_shift;
      mu <= divide_mu;
    end

    assign entry_valid[index] = valid;
    assign entry_q[index] = q;
    assign entry_shift[index] = shift;
    assign entry_mu[index] = mu;
  end

  // LOOKUP
  // An invalid entry reads as zero, because its fields are never reset
  assign lookup_valid = entry_valid[lookup_index];
  assign lookup_q = lookup_valid ? entry_q[lookup_index] : 28'd0;
  assign lookup_shift = lookup_valid ? entry_shift[lookup_index] : 5'd0;
  assign lookup_mu = lookup_valid ? entry_mu[lookup_index] : 37'd0;

  assign read_valid = entry_valid[write_index];
  assign read_q = read_valid ? entry_q[write_index] : 28'd0;

endmodule
