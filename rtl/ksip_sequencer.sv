// Digit beat acceptance, tile walk and clear sweep.
module ksip_sequencer #(
  parameter int LANES       = 2,
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,

  input  logic                digit_valid,
  output logic                digit_ready,
  input  logic [LANES*28-1:0] digit_data,
  input  logic [3:0]          digit_prime,
  input  logic                digit_last,

  input  logic [LANES-1:0]    key_has_one,
  input  logic [LANES-1:0]    key_has_two,
  input  logic [LANES*56-1:0] key_head,
  output logic                key_pop,

  input  logic [8:0]          last_pair,          // T*P - 1
  input  logic [7:0]          last_digit,         // D - 1
  input  logic                digit_major,
  input  logic [8:0]          pending_last_pair,  // geometry of the write being decided
  input  logic [7:0]          pending_last_digit,
  input  logic                pending_digit_major,
  input  logic                geometry_request,
  output logic                geometry_done,
  output logic                geometry_accept,
  input  logic                clear_request,

  output logic                beat_valid,         // D0
  output logic [8:0]          beat_pair,
  output logic                beat_final,
  output logic [3:0]          beat_prime,
  output logic [LANES*28-1:0] beat_digit,
  output logic [LANES*56-1:0] beat_key,
  output logic                clear_valid,
  output logic [7:0]          clear_word,
  input  logic                credit_return,

  input  logic                commit_request,
  output logic                commit_window,

  output logic                tile_open,
  output logic                sweep_active,
  output logic                last_mismatch,
  output logic                stall_event
);

  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 2);
  localparam int DRAIN_DEPTH  = 6;     // D0 to the write-back edge
  localparam int FINAL_DEPTH  = 14;    // D0 to the last reducer stage

  localparam logic [2:0] STATE_SWEEP    = 3'd0;
  localparam logic [2:0] STATE_LOAD     = 3'd1;
  localparam logic [2:0] STATE_RUN      = 3'd2;
  localparam logic [2:0] STATE_GEOMETRY = 3'd3;
  localparam logic [2:0] STATE_DRAIN    = 3'd4;

  logic [2:0]              state;
  logic [2:0]              state_next;
  logic [7:0]              sweep_word;

  // Walk window: position 0 is the beat at D0 or the next to be accepted
  logic [2:0][8:0]         walk_pair;
  logic [8:0]              tail_pair;         // position 2
  logic [7:0]              tail_digit;
  logic                    tail_final;
  logic                    tail_row_end;
  logic [2:0]              walk_final;
  logic [2:0]              walk_row_end;
  logic                    walk_load;
  logic                    walk_clk;
  logic [8:0]              next_pair;
  logic [7:0]              next_digit;

  logic [8:0]              start_last_pair;
  logic [7:0]              start_last_digit;
  logic                    start_digit_major;
  logic                    one_pair;
  logic                    two_pairs;
  logic                    one_digit;
  logic                    two_digits;
  logic [1:0]              start_second_pair;
  logic [1:0]              start_second_digit;
  logic [1:0]              start_third_pair;
  logic [1:0]              start_third_digit;

  logic                    taken;
  logic                    running;
  logic [8:0]              first_pair;
  logic                    first_final;
  logic [8:0]              second_pair;
  logic                    second_final;
  logic                    first_conflict;
  logic                    second_conflict;
  logic                    eligible_if_taken;
  logic                    eligible_if_idle;
  logic                    ready_if_taken;
  logic                    ready_if_idle;
  logic                    conflict_seen;
  logic                    conflict_hold;
  logic                    hold_active;

  logic [CREDIT_WIDTH-1:0] credits;
  logic [CREDIT_WIDTH-1:0] credit_level;
  logic                    credit_ok;
  logic                    final_at_d0;

  logic                    previous_valid;     // beat one edge before D0
  logic [8:0]              previous_pair;
  logic [DRAIN_DEPTH:1]    accept_history;
  logic [FINAL_DEPTH:1]    final_history;
  logic                    commit_hold;
  logic                    pipeline_empty;
  logic                    tile_start;

  logic                    beat_last;
  logic                    beat_clk;

  // WALK WINDOW
  // Both orders step the pair address through 0 to T*P-1. Limb-major order
  // repeats each address for every digit, digit-major order repeats the
  // whole range for every digit.
  assign tail_pair = walk_pair[2];
  assign tail_final = walk_final[2];
  assign tail_row_end = walk_row_end[2];

  always_comb begin
    next_pair = tail_pair;
    next_digit = tail_digit;
    if (digit_major) begin
      if (tail_row_end) begin
        next_pair = 9'd0;
        next_digit = tail_final ? 8'd0 : tail_digit + 8'd1;
      end else begin
        next_pair = tail_pair + 9'd1;
      end
    end else begin
      if (tail_final) begin
        next_digit = 8'd0;
        next_pair = tail_row_end ? 9'd0 : tail_pair + 9'd1;
      end else begin
        next_digit = tail_digit + 8'd1;
      end
    end
  end

  // START WINDOW
  // Positions 0 to 2 of a tile, loaded after the sweep and with an accepted
  // GEOMETRY write. Only pair and digit values up to 2 occur there, and
  // digit-major order is limb-major order with pairs and digits swapped.
  assign start_last_pair = geometry_accept ? pending_last_pair : last_pair;
  assign start_last_digit = geometry_accept ? pending_last_digit : last_digit;
  assign start_digit_major = geometry_accept ? pending_digit_major : digit_major;

  assign one_pair = (start_last_pair == 9'd0);
  assign two_pairs = (start_last_pair == 9'd1);
  assign one_digit = (start_last_digit == 8'd0);
  assign two_digits = (start_last_digit == 8'd1);

  always_comb begin
    if (start_digit_major) begin
      start_second_pair = one_pair ? 2'd0 : 2'd1;
      start_second_digit = (one_pair & ~one_digit) ? 2'd1 : 2'd0;
      start_third_pair = (one_pair | two_pairs) ? 2'd0 : 2'd2;
      if (one_pair)
        start_third_digit = (one_digit | two_digits) ? 2'd0 : 2'd2;
      else
        start_third_digit = (two_pairs & ~one_digit) ? 2'd1 : 2'd0;
    end else begin
      start_second_digit = one_digit ? 2'd0 : 2'd1;
      start_second_pair = (one_digit & ~one_pair) ? 2'd1 : 2'd0;
      start_third_digit = (one_digit | two_digits) ? 2'd0 : 2'd2;
      if (one_digit)
        start_third_pair = (one_pair | two_pairs) ? 2'd0 : 2'd2;
      else
        start_third_pair = (two_digits & ~one_pair) ? 2'd1 : 2'd0;
    end
  end

  // WALK REGISTERS
  assign walk_load = (state == STATE_LOAD) | geometry_accept;

  ksip_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (walk_load | beat_valid | reset),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (reset) begin
      walk_pair <= '0;
      tail_digit <= 8'd0;
      walk_final <= '0;
      walk_row_end <= '0;
    end else if (walk_load) begin
      walk_pair <= {{7'd0, start_third_pair}, {7'd0, start_second_pair}, 9'd0};
      tail_digit <= {6'd0, start_third_digit};
      walk_final[0] <= one_digit;
      walk_final[1] <= ({6'd0, start_second_digit} == start_last_digit);
      walk_final[2] <= ({6'd0, start_third_digit} == start_last_digit);
      walk_row_end[0] <= one_pair;
      walk_row_end[1] <= ({7'd0, start_second_pair} == start_last_pair);
      walk_row_end[2] <= ({7'd0, start_third_pair} == start_last_pair);
    end else begin
      walk_pair <= {next_pair, walk_pair[2:1]};
      tail_digit <= next_digit;
      walk_final <= {next_digit == last_digit, walk_final[2:1]};
      walk_row_end <= {next_pair == last_pair, walk_row_end[2:1]};
    end
  end

  // CANDIDATES
  // The first candidate is the next beat if none is taken now, the second
  // the next beat if one is. Both would be accepted at the edge after next,
  // three edges behind the beat accepted one edge before D0.
  assign first_pair = beat_valid ? walk_pair[1] : walk_pair[0];
  assign first_final = beat_valid ? walk_final[1] : walk_final[0];
  assign second_pair = beat_valid ? walk_pair[2] : walk_pair[1];
  assign second_final = beat_valid ? walk_final[2] : walk_final[1];

  assign first_conflict = previous_valid & (previous_pair[0] == first_pair[0]) & (previous_pair != first_pair);
  assign second_conflict = previous_valid & (previous_pair[0] == second_pair[0]) & (previous_pair != second_pair);

  // RESULT CREDITS
  assign final_at_d0 = beat_valid & walk_final[0];
  assign credit_level = credits + {{(CREDIT_WIDTH-1){1'b0}}, credit_return};
  assign credit_ok = final_at_d0 ? (credit_level >= CREDIT_WIDTH'(4)) : (credit_level >= CREDIT_WIDTH'(2));

  always_ff @(posedge clk) begin
    if (reset)
      credits <= CREDIT_WIDTH'(QUEUE_DEPTH);
    else
      credits <= credit_level - {{(CREDIT_WIDTH-2){1'b0}}, final_at_d0, 1'b0};
  end

  // DIGIT READY
  // Both outcomes of this cycle's handshake are formed from registers, and
  // the handshake only selects between them. A final beat right after a final
  // beat is refused by the pacing term, so one credit check serves both.
  // A beat counts as held by a conflict only when nothing else held it.
  assign taken = digit_valid & digit_ready;
  assign running = (state == STATE_RUN) & ~clear_request & ~geometry_request;
  assign hold_active = conflict_hold | conflict_seen;

  assign eligible_if_taken = running
                           & (&key_has_two)
                           & (~second_final | (~first_final & credit_ok & ~commit_request));

  assign eligible_if_idle = running
                          & (&key_has_one)
                          & (~hold_active | ~beat_valid)
                          & (~first_final | (credit_ok & ~commit_request));

  assign ready_if_taken = eligible_if_taken & ~second_conflict;
  assign ready_if_idle = eligible_if_idle & ~first_conflict;

  always_ff @(posedge clk) begin
    if (reset) begin
      digit_ready <= 1'b0;
      conflict_seen <= 1'b0;
      conflict_hold <= 1'b0;
    end else begin
      digit_ready <= taken ? ready_if_taken : ready_if_idle;
      conflict_seen <= taken ? (eligible_if_taken & second_conflict) : (eligible_if_idle & first_conflict);
      conflict_hold <= running & ~taken & hold_active;
    end
  end

  // D0 REGISTER
  always_ff @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= taken;
  end

  ksip_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (taken | reset),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_digit <= digit_data;
    beat_key <= key_head;
    beat_prime <= digit_prime;
    beat_last <= digit_last;
  end

  assign beat_pair = walk_pair[0];
  assign beat_final = walk_final[0];
  assign key_pop = beat_valid;

  // BEAT HISTORY
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
      accept_history <= '0;
      final_history <= '0;
    end else begin
      previous_valid <= beat_valid;
      accept_history <= {accept_history[DRAIN_DEPTH-1:1], beat_valid};
      final_history <= {final_history[FINAL_DEPTH-1:1], final_at_d0};
    end
  end

  always_ff @(posedge clk) begin
    previous_pair <= walk_pair[0];
  end

  assign pipeline_empty = ~digit_ready & ~beat_valid & ~(|accept_history);

  // PRIME COMMIT
  // The request seen here was already high when digit_ready was formed for
  // the next edge, so no final beat can slip in at the commit edge.
  always_ff @(posedge clk) begin
    if (reset)
      commit_hold <= 1'b0;
    else
      commit_hold <= commit_request;
  end

  assign commit_window = commit_hold & ~final_at_d0 & ~(|final_history);

  // CONTROL
  // A GEOMETRY request is decided in the cycle after it is seen, once the
  // beat that digit_ready may still have let in is at D0. The write goes
  // ahead only where the walk stands at a tile start after that beat.
  assign tile_start = beat_valid ? (walk_final[0] & walk_row_end[0]) : ~tile_open;
  assign geometry_done = geometry_request & ((state == STATE_GEOMETRY) | sweep_active);
  assign geometry_accept = (state == STATE_GEOMETRY) & tile_start;

  always_comb begin
    state_next = state;
    case (state)
      STATE_SWEEP: begin
        if (sweep_word == 8'd255)
          state_next = STATE_LOAD;
      end
      STATE_LOAD: begin
        state_next = STATE_RUN;
      end
      STATE_RUN: begin
        if (geometry_request)
          state_next = STATE_GEOMETRY;
      end
      STATE_GEOMETRY: begin
        state_next = STATE_RUN;
      end
      STATE_DRAIN: begin
        if (pipeline_empty)
          state_next = STATE_SWEEP;
      end
      default: begin
        state_next = STATE_DRAIN;
      end
    endcase
    if (clear_request && !sweep_active)
      state_next = STATE_DRAIN;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_SWEEP;
      sweep_word <= 8'd0;
      sweep_active <= 1'b1;
    end else begin
      state <= state_next;
      sweep_word <= (state == STATE_SWEEP) ? sweep_word + 8'd1 : 8'd0;
      sweep_active <= clear_request | (sweep_active & ~(clear_valid & (sweep_word == 8'd255)));
    end
  end

  assign clear_valid = (state == STATE_SWEEP);
  assign clear_word = sweep_word;

  // STATUS AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open <= 1'b0;
      last_mismatch <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      if (state == STATE_SWEEP)
        tile_open <= 1'b0;
      else if (beat_valid)
        tile_open <= ~(walk_final[0] & walk_row_end[0]);
      last_mismatch <= beat_valid & (beat_last != walk_final[0]);
      stall_event <= digit_valid & ~digit_ready;
    end
  end

endmodule
