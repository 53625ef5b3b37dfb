// Core-domain register block and the core end of the register crossing.
module ksip_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        core_req,            // synchronized
  input  logic        core_write,          // held by the front end
  input  logic [7:0]  core_addr,
  input  logic [27:0] core_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,          // held until the request falls

  output logic [8:0]  last_pair,           // T*P - 1
  output logic [7:0]  last_digit,          // D - 1
  output logic        digit_major,
  output logic [8:0]  pending_last_pair,   // of the GEOMETRY write in progress
  output logic [7:0]  pending_last_digit,
  output logic        pending_digit_major,
  output logic        geometry_request,
  input  logic        geometry_done,
  input  logic        geometry_accept,
  output logic        clear_request,

  output logic        prime_write,
  output logic [3:0]  prime_index,
  output logic [27:0] prime_q,
  input  logic        prime_done,
  input  logic        prime_refused,
  input  logic        prime_read_valid,
  input  logic [27:0] prime_read_q,

  input  logic        tile_open,
  input  logic        sweep_active,
  input  logic        last_mismatch,
  input  logic        invalid_prime,
  input  logic        beat_event,
  input  logic        result_event,
  input  logic        stall_event
);

  localparam logic [2:0] STATE_IDLE           = 3'd0;
  localparam logic [2:0] STATE_EXECUTE        = 3'd1;
  localparam logic [2:0] STATE_GEOMETRY_CHECK = 3'd2;
  localparam logic [2:0] STATE_GEOMETRY_WAIT  = 3'd3;
  localparam logic [2:0] STATE_PRIME_WAIT     = 3'd4;
  localparam logic [2:0] STATE_FINISH         = 3'd5;
  localparam logic [2:0] STATE_ACKED          = 3'd6;

  localparam logic [7:0] ADDRESS_ID           = 8'h00;
  localparam logic [7:0] ADDRESS_GEOMETRY     = 8'h04;
  localparam logic [7:0] ADDRESS_CONTROL      = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS       = 8'h0C;
  localparam logic [7:0] ADDRESS_BEAT_COUNT   = 8'h10;
  localparam logic [7:0] ADDRESS_RESULT_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_STALL_COUNT  = 8'h18;

  logic [2:0]  state;
  logic        armed;
  logic        dropped;
  logic        start;
  logic        executing;

  logic        access_write;
  logic [7:0]  access_addr;
  logic [27:0] access_wdata;
  logic        access_clk;

  logic        select_geometry;
  logic        select_control;
  logic        select_status;
  logic        select_prime;
  logic        write_geometry;
  logic        write_status;
  logic        write_prime;
  logic [31:0] read_value;
  logic        read_clk;

  logic [18:0] tile_span;           // T*P - 1
  logic        tile_fits;
  logic [8:0]  tile_last;
  logic        tile_clk;

  logic [8:0]  pairs_minus_one;
  logic [8:0]  slots_minus_one;
  logic        geometry_load;
  logic        geometry_clk;

  logic        geometry_refused_set;
  logic        prime_refused_set;
  logic        geometry_refused_flag;
  logic        prime_refused_flag;
  logic        invalid_prime_flag;
  logic        last_mismatch_flag;

  logic [31:0] beat_count;
  logic [31:0] result_count;
  logic [31:0] stall_count;
  logic        beat_clk;
  logic        result_clk;
  logic        stall_clk;

  // CROSSING
  // The front end holds write, address and data stable while the request is
  // high, so they are sampled directly once the synchronized request is seen.
  assign start = (state == STATE_IDLE) & core_req & armed;
  assign executing = (state != STATE_IDLE) & (state != STATE_ACKED);

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      dropped <= 1'b0;
    end else begin
      armed <= ~start & (armed | ~core_req);
      dropped <= ~start & (dropped | (executing & ~core_req));
    end
  end

  ksip_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= core_write;
    access_addr <= core_addr;
    access_wdata <= core_wdata;
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start)
            state <= STATE_EXECUTE;
        end
        STATE_EXECUTE: begin
          if (write_geometry)
            state <= STATE_GEOMETRY_CHECK;
          else if (write_prime)
            state <= STATE_PRIME_WAIT;
          else
            state <= STATE_FINISH;
        end
        STATE_GEOMETRY_CHECK: begin
          state <= tile_fits ? STATE_GEOMETRY_WAIT : STATE_FINISH;
        end
        STATE_GEOMETRY_WAIT: begin
          if (geometry_done)
            state <= STATE_FINISH;
        end
        STATE_PRIME_WAIT: begin
          if (prime_done)
            state <= STATE_FINISH;
        end
        STATE_FINISH: begin
          if (dropped | ~core_req) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_ACKED;
            core_ack <= 1'b1;
          end
        end
        STATE_ACKED: begin
          if (!core_req) begin
            state <= STATE_IDLE;
            core_ack <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
          core_ack <= 1'b0;
        end
      endcase
    end
  end

  // DECODE
  assign select_geometry = (access_addr == ADDRESS_GEOMETRY);
  assign select_control = (access_addr == ADDRESS_CONTROL);
  assign select_status = (access_addr == ADDRESS_STATUS);
  assign select_prime = (access_addr[7:6] == 2'b01) & (access_addr[1:0] == 2'b00);

  assign write_geometry = (state == STATE_EXECUTE) & access_write & select_geometry;
  assign write_status = (state == STATE_EXECUTE) & access_write & select_status;
  assign write_prime = (state == STATE_EXECUTE) & access_write & select_prime;

  assign prime_index = access_addr[5:2];
  assign prime_q = access_wdata[27:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
      prime_write <= 1'b0;
    end else begin
      clear_request <= (state == STATE_EXECUTE) & access_write & select_control & access_wdata[0];
      prime_write <= write_prime;
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      ADDRESS_ID: begin
        read_value = {16'h4B53, 8'(LANES), 8'h01};
      end
      ADDRESS_GEOMETRY: begin
        read_value = {4'd0, digit_major, 1'b0, last_digit, slots_minus_one, pairs_minus_one};
      end
      ADDRESS_STATUS: begin
        read_value[0] = geometry_refused_flag;
        read_value[1] = prime_refused_flag;
        read_value[2] = invalid_prime_flag;
        read_value[3] = last_mismatch_flag;
        read_value[8] = tile_open;
        read_value[9] = sweep_active;
      end
      ADDRESS_BEAT_COUNT: begin
        read_value = beat_count;
      end
      ADDRESS_RESULT_COUNT: begin
        read_value = result_count;
      end
      ADDRESS_STALL_COUNT: begin
        read_value = stall_count;
      end
      default: begin
        if (select_prime)
          read_value = {prime_read_valid, 3'd0, prime_read_q};
      end
    endcase
  end

  // The read data crosses to cfg_clk after core_ack rises. Its gate leaves out
  // the reset, so that a core reset at that moment can't change it.
  ksip_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (state == STATE_EXECUTE),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_rdata <= access_write ? 32'd0 : read_value;
  end

  // GEOMETRY
  // T*P - 1 = (P-1)(T-1) + (P-1) + (T-1) keeps the increments out of the
  // product. It is formed from the held write data in the execute cycle and
  // checked one cycle later.
  assign tile_span = ({10'd0, access_wdata[8:0]} * {10'd0, access_wdata[17:9]})
                   + {10'd0, access_wdata[8:0]}
                   + {10'd0, access_wdata[17:9]};

  ksip_clock_gate u_gate_tile (
    .clk         (clk),
    .enable      ((state == STATE_EXECUTE) | reset),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_fits <= (tile_span < 19'd512) & ~access_wdata[26];
    tile_last <= tile_span[8:0];
  end

  assign geometry_request = (state == STATE_GEOMETRY_WAIT);
  assign pending_last_pair = tile_last;
  assign pending_last_digit = access_wdata[25:18];
  assign pending_digit_major = access_wdata[27];
  assign geometry_load = geometry_request & geometry_done & geometry_accept;

  ksip_clock_gate u_gate_geometry (
    .clk         (clk),
    .enable      (geometry_load | reset),
    .test_enable (test_enable),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (reset) begin
      pairs_minus_one <= 9'd511;
      slots_minus_one <= 9'd0;
      last_digit <= 8'd2;
      digit_major <= 1'b0;
      last_pair <= 9'd511;
    end else begin
      pairs_minus_one <= access_wdata[8:0];
      slots_minus_one <= access_wdata[17:9];
      last_digit <= pending_last_digit;
      digit_major <= pending_digit_major;
      last_pair <= pending_last_pair;
    end
  end

  // STATUS
  // A flag set in the same cycle as its write-one-to-clear stays set
  assign geometry_refused_set = ((state == STATE_GEOMETRY_CHECK) & ~tile_fits)
                              | (geometry_request & geometry_done & ~geometry_accept);
  assign prime_refused_set = (state == STATE_PRIME_WAIT) & prime_done & prime_refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      geometry_refused_flag <= 1'b0;
      prime_refused_flag <= 1'b0;
      invalid_prime_flag <= 1'b0;
      last_mismatch_flag <= 1'b0;
    end else begin
      geometry_refused_flag <= geometry_refused_set | (geometry_refused_flag & ~(write_status & access_wdata[0]));
      prime_refused_flag <= prime_refused_set | (prime_refused_flag & ~(write_status & access_wdata[1]));
      invalid_prime_flag <= invalid_prime | (invalid_prime_flag & ~(write_status & access_wdata[2]));
      last_mismatch_flag <= last_mismatch | (last_mismatch_flag & ~(write_status & access_wdata[3]));
    end
  end

  // COUNTERS
  ksip_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (beat_event | reset),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  ksip_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_event | reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  ksip_clock_gate u_gate_stall (
    .clk         (clk),
    .enable      (stall_event | reset),
    .test_enable (test_enable),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (reset)
      beat_count <= 32'd0;
    else
      beat_count <= beat_count + 32'd1;
  end

  always_ff @(posedge result_clk) begin
    if (reset)
      result_count <= 32'd0;
    else
      result_count <= result_count + 32'd1;
  end

  always_ff @(posedge stall_clk) begin
    if (reset)
      stall_count <= 32'd0;
    else
      stall_count <= stall_count + 32'd1;
  end

endmodule
