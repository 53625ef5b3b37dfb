// Evaluation-key inner-product slice.
module ksip #(
  parameter int LANES = 2    // the 256x128 bank word holds the sums of at most two lanes
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,

  input  logic                key_valid,
  output logic                key_ready,
  input  logic [LANES*56-1:0] key_data,

  input  logic                digit_valid,
  output logic                digit_ready,
  input  logic [LANES*28-1:0] digit_data,
  input  logic [3:0]          digit_prime,
  input  logic                digit_last,

  output logic                result_valid,
  input  logic                result_ready,
  output logic [LANES*28-1:0] result_data,

  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,

  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [8:0]          scan_in,
  output logic [8:0]          scan_out
);

  localparam int QUEUE_DEPTH = 24;

  logic                reset;
  logic                cfg_reset;

  logic                key_push;
  logic [LANES*56-1:0] key_pairs;
  logic                key_clk;
  logic                key_taken;
  logic [LANES-1:0]    key_room_if_idle;
  logic [LANES-1:0]    key_room_if_taken;
  logic [LANES-1:0]    key_has_one;
  logic [LANES-1:0]    key_has_two;
  logic [LANES*56-1:0] key_head;
  logic                key_pop;

  logic                beat_valid;
  logic [8:0]          beat_pair;
  logic                beat_final;
  logic [3:0]          beat_prime;
  logic [LANES*28-1:0] beat_digit;
  logic [LANES*56-1:0] beat_key;
  logic                clear_valid;
  logic [7:0]          clear_word;
  logic                credit_return;
  logic                invalid_prime_used;

  logic [3:0]          prime_index;
  logic                prime_valid;
  logic [27:0]         prime_q;
  logic [4:0]          prime_shift;
  logic [36:0]         prime_mu;
  logic                commit_request;
  logic                commit_window;

  logic [8:0]          last_pair;
  logic [7:0]          last_digit;
  logic                digit_major;
  logic [8:0]          pending_last_pair;
  logic [7:0]          pending_last_digit;
  logic                pending_digit_major;
  logic                geometry_request;
  logic                geometry_done;
  logic                geometry_accept;
  logic                clear_request;
  logic                tile_open;
  logic                sweep_active;
  logic                last_mismatch;
  logic                stall_event;

  logic                prime_write;
  logic [3:0]          prime_write_index;
  logic [27:0]         prime_write_q;
  logic                prime_done;
  logic                prime_refused;
  logic                prime_read_valid;
  logic [27:0]         prime_read_q;

  logic                cfg_core_req;
  logic                cfg_core_write;
  logic [7:0]          cfg_core_addr;
  logic [27:0]         cfg_core_wdata;
  logic                core_req;
  logic                core_ack;
  logic [31:0]         core_rdata;
  logic                cfg_core_ack;
  logic                cfg_core_reset;

  logic                unused_scan;

  // RESETS
  ksip_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .reset       (reset)
  );

  ksip_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_n_pin (cfg_rst_n),
    .scan_mode   (scan_mode),
    .reset       (cfg_reset)
  );

  // KEY INPUT REGISTER
  // Both outcomes of this cycle's key transfer are formed in the FIFOs, and
  // the transfer only selects between them
  assign key_taken = key_valid & key_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_ready <= 1'b0;
      key_push <= 1'b0;
    end else begin
      key_ready <= key_taken ? (&key_room_if_taken) : (&key_room_if_idle);
      key_push <= key_taken;
    end
  end

  ksip_clock_gate u_gate_key (
    .clk         (clk),
    .enable      (key_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_pairs <= key_data;
  end

  // KEY FIFOS
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_key_fifo
    ksip_key_fifo u_key_fifo (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .push          (key_push),
      .push_pair     (key_pairs[56*lane +: 56]),
      .room_if_idle  (key_room_if_idle[lane]),
      .room_if_taken (key_room_if_taken[lane]),
      .pop           (key_pop),
      .head_pair     (key_head[56*lane +: 56]),
      .has_one       (key_has_one[lane]),
      .has_two       (key_has_two[lane])
    );
  end

  // SEQUENCER
  ksip_sequencer #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .digit_valid         (digit_valid),
    .digit_ready         (digit_ready),
    .digit_data          (digit_data),
    .digit_prime         (digit_prime),
    .digit_last          (digit_last),
    .key_has_one         (key_has_one),
    .key_has_two         (key_has_two),
    .key_head            (key_head),
    .key_pop             (key_pop),
    .last_pair           (last_pair),
    .last_digit          (last_digit),
    .digit_major         (digit_major),
    .pending_last_pair   (pending_last_pair),
    .pending_last_digit  (pending_last_digit),
    .pending_digit_major (pending_digit_major),
    .geometry_request    (geometry_request),
    .geometry_done       (geometry_done),
    .geometry_accept     (geometry_accept),
    .clear_request       (clear_request),
    .beat_valid          (beat_valid),
    .beat_pair           (beat_pair),
    .beat_final          (beat_final),
    .beat_prime          (beat_prime),
    .beat_digit          (beat_digit),
    .beat_key            (beat_key),
    .clear_valid         (clear_valid),
    .clear_word          (clear_word),
    .credit_return       (credit_return),
    .commit_request      (commit_request),
    .commit_window       (commit_window),
    .tile_open           (tile_open),
    .sweep_active        (sweep_active),
    .last_mismatch       (last_mismatch),
    .stall_event         (stall_event)
  );

  // DATAPATH
  ksip_datapath #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_datapath (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .beat_valid         (beat_valid),
    .beat_pair          (beat_pair),
    .beat_final         (beat_final),
    .beat_prime         (beat_prime),
    .beat_digit         (beat_digit),
    .beat_key           (beat_key),
    .clear_valid        (clear_valid),
    .clear_word         (clear_word),
    .prime_index        (prime_index),
    .prime_valid        (prime_valid),
    .prime_q            (prime_q),
    .prime_shift        (prime_shift),
    .prime_mu           (prime_mu),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_data        (result_data),
    .credit_return      (credit_return),
    .invalid_prime_used (invalid_prime_used)
  );

  // PRIME TABLE
  ksip_prime_table u_prime_table (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .write_start    (prime_write),
    .write_index    (prime_write_index),
    .write_q        (prime_write_q),
    .write_done     (prime_done),
    .write_refused  (prime_refused),
    .commit_request (commit_request),
    .commit_window  (commit_window),
    .lookup_index   (prime_index),
    .lookup_valid   (prime_valid),
    .lookup_q       (prime_q),
    .lookup_shift   (prime_shift),
    .lookup_mu      (prime_mu),
    .read_valid     (prime_read_valid),
    .read_q         (prime_read_q)
  );

  // REGISTERS
  ksip_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .core_req            (core_req),
    .core_write          (cfg_core_write),
    .core_addr           (cfg_core_addr),
    .core_wdata          (cfg_core_wdata),
    .core_ack            (core_ack),
    .core_rdata          (core_rdata),
    .last_pair           (last_pair),
    .last_digit          (last_digit),
    .digit_major         (digit_major),
    .pending_last_pair   (pending_last_pair),
    .pending_last_digit  (pending_last_digit),
    .pending_digit_major (pending_digit_major),
    .geometry_request    (geometry_request),
    .geometry_done       (geometry_done),
    .geometry_accept     (geometry_accept),
    .clear_request       (clear_request),
    .prime_write         (prime_write),
    .prime_index         (prime_write_index),
    .prime_q             (prime_write_q),
    .prime_done          (prime_done),
    .prime_refused       (prime_refused),
    .prime_read_valid    (prime_read_valid),
    .prime_read_q        (prime_read_q),
    .tile_open           (tile_open),
    .sweep_active        (sweep_active),
    .last_mismatch       (last_mismatch),
    .invalid_prime       (invalid_prime_used),
    .beat_event          (beat_valid),
    .result_event        (credit_return),
    .stall_event         (stall_event)
  );

  // REGISTER CROSSING
  ksip_sync u_sync_req (
    .clk      (clk),
    .async_in (cfg_core_req),
    .sync_out (core_req)
  );

  ksip_sync u_sync_ack (
    .clk      (cfg_clk),
    .async_in (core_ack),
    .sync_out (cfg_core_ack)
  );

  // The front end follows the synchronized core reset rather than the pin, so
  // it never sees the core out of reset before the core is
  ksip_sync u_sync_core_reset (
    .clk      (cfg_clk),
    .async_in (reset),
    .sync_out (cfg_core_reset)
  );

  ksip_reg_frontend u_reg_frontend (
    .cfg_clk     (cfg_clk),
    .cfg_reset   (cfg_reset),
    .test_enable (scan_en),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .core_reset  (cfg_core_reset),
    .core_ack    (cfg_core_ack),
    .core_rdata  (core_rdata),
    .core_req    (cfg_core_req),
    .core_write  (cfg_core_write),
    .core_addr   (cfg_core_addr),
    .core_wdata  (cfg_core_wdata)
  );

  // SCAN
  // Chains are stitched after placement
  assign scan_out = 9'd0;
  assign unused_scan = ^scan_in;

endmodule
