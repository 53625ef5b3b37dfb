module ksip_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CONSTANTS

  localparam int LANES = 2;
  localparam int PAIRS = 512;
  localparam int QUEUE_DEPTH = 24;
  localparam int KEY_DEPTH = 128;
  localparam int KEY_LATENCY = 6;
  localparam int KEY_EMPTY_LATENCY = 2;
  localparam int KEY_EMPTY_EDGES = 8;
  localparam int RESULT_RISE = 16;
  localparam int LATENCY_BOUND = 20;
  localparam int SWEEP_CYCLES = 256;
  localparam int CLEAR_READY_BOUND = 300;
  localparam int PRIME_HOLDOFF_BOUND = 20;
  localparam int GEOMETRY_HOLDOFF_BOUND = 2;
  localparam int ACK_BOUND = 16;
  localparam int PRIME_ACK_BOUND = 40;
  localparam real RESET_MIN_NS = 32.0;
  localparam int RESET_SETTLE_EDGES = 5;
  localparam int TEST_RESET_SETTLE_EDGES = 2;
  localparam int BANK_READ_EDGE = 3;
  localparam int BANK_WRITE_EDGE = 6;
  localparam int IDLE_EDGES = 64;
  localparam int unsigned Q_TOP = 32'h0FFF_FFFF;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_GEOMETRY = 8'h04;
  localparam logic [7:0] ADDR_CONTROL = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_BEAT_COUNT = 8'h10;
  localparam logic [7:0] ADDR_RESULT_COUNT = 8'h14;
  localparam logic [7:0] ADDR_STALL_COUNT = 8'h18;
  localparam logic [7:0] ADDR_PRIME = 8'h40;

  localparam logic [31:0] ID_VALUE = 32'h4B53_0201;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0008_01FF;

  localparam int FLAG_GEOMETRY = 0;
  localparam int FLAG_PRIME = 1;
  localparam int FLAG_INVALID = 2;
  localparam int FLAG_LAST = 3;

  localparam int RNG_TEST = 0;
  localparam int RNG_DIGIT = 1;
  localparam int RNG_KEY = 2;
  localparam int RNG_RESULT = 3;

  localparam int VALUES_RANDOM = 0;
  localparam int VALUES_MAX = 1;
  localparam int VALUES_CORNER = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_ID = 1;
  localparam int CHECK_GEOMETRY = 2;
  localparam int CHECK_PRIME = 3;

  localparam int NOT_MET = 0;
  localparam int MET = 1;
  localparam int MET_UNKNOWN = 2;

  // PORTS

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         key_valid;
  logic         key_ready;
  logic [111:0] key_data;
  logic         digit_valid;
  logic         digit_ready;
  logic [55:0]  digit_data;
  logic [3:0]   digit_prime;
  logic         digit_last;
  logic         result_valid;
  logic         result_ready;
  logic [55:0]  result_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  ksip dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .digit_valid  (digit_valid),
    .digit_ready  (digit_ready),
    .digit_data   (digit_data),
    .digit_prime  (digit_prime),
    .digit_last   (digit_last),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // TYPES

  typedef struct packed {
    logic [55:0] data;
    logic [3:0]  prime;
    logic        last;
  } digit_beat_t;

  typedef struct packed {
    logic [111:0] data;
    logic [63:0]  cycle;
    logic         exact;                 // sent after a key gap, held from KEY_EMPTY_LATENCY on
  } held_key_t;

  typedef struct packed {
    logic [63:0] sum00;
    logic [63:0] sum01;
    logic [63:0] sum10;
    logic [63:0] sum11;
    logic        old_valid;
    logic [27:0] old_q;
    logic        new_valid;
    logic [27:0] new_q;
    logic [31:0] epoch;
    logic [3:0]  entry;
    logic [63:0] accept_cycle;
    logic [31:0] number;
  } expected_t;

  typedef struct packed {
    logic [31:0] number;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [1:0]  check;
  } reg_command_t;

  // RUN SETTINGS

  string test_name = "workload";
  int    seed = 1;
  int    max_errors = 1;
  int    error_count = 0;
  real   period_ns = 1.0;
  real   cfg_period_ns = 4.0;
  real   cfg_phase_ns = 0.37;
  real   watchdog_ns = 400000.0;
  bit    verbose = 0;
  longint trace_from = -1;
  longint trace_to = -1;

  // MODEL STATE

  longint cycle = 0;
  int     core_low_edges = 0;
  longint release_cycle = -1000;
  longint cfg_cycle = 0;

  bit          entry_valid [16];
  int unsigned entry_q [16];
  bit          entry_pending [16];
  int unsigned entry_pending_q [16];
  int          entry_pending_epoch [16];
  int          epoch_count = 0;
  int          epoch_old_results [int];
  int          epoch_new_results [int];
  bit          epoch_new_seen [int];

  int geo_pairs = 512;
  int geo_slots = 1;
  int geo_digits = 3;
  bit geo_order = 0;
  int walk_index = 0;

  logic [3:0] flag_must = 4'b0;
  logic [3:0] flag_may = 4'b0;

  longint unsigned accumulator [2][PAIRS][2];
  held_key_t       model_keys [$];
  expected_t       expected_results [$];
  int              result_phase = 0;
  logic [55:0]     result_first_data = '0;

  longint beats_total = 0;
  longint finals_total = 0;
  longint keys_total = 0;
  longint results_total = 0;
  longint stall_total = 0;
  int     stall_slack = 0;
  bit     beat_at_previous_edge = 0;

  longint history_cycle [4];
  int     history_address [4];
  int     history_next = 0;
  longint last_accept_cycle = -100;
  longint last_final_cycle = -100;
  int     meet_state = NOT_MET;
  int     credits_free = QUEUE_DEPTH;
  bit     transfer_delay1 = 0;
  bit     transfer_delay2 = 0;
  longint last_result_transfer_cycle = -100;
  longint result_offer_cycle = -100;
  bit     previous_result_valid = 0;
  bit     previous_result_ready = 0;
  bit     previous_result_transfer = 0;
  logic [55:0] previous_result_data = '0;
  bit     previous_checked = 0;

  longint sweep_zero_until = -1000;
  longint sweep_unknown_until = -1000;
  bit     prime_window = 0;
  bit     geometry_window = 0;
  bit     clear_window = 0;
  longint clear_request_cycle = -1000;
  int     prime_holdoff = 0;
  int     geometry_holdoff = 0;

  // Bank slots of the last eight acceptance edges, by edge modulo 8
  longint      slot_cycle [8];
  int          slot_address [8];
  bit          slot_reads [8];
  logic [127:0] slot_data [8][2];

  // Idle slice: no traffic, register access, reset, scan shift or sweep for IDLE_EDGES edges
  longint last_busy_cycle = 0;
  bit     slice_idle = 0;
  longint idle_cycles = 0;

  int     max_latency = 0;
  longint tile_first_cycles [$];
  longint ready_checks = 0;
  longint unknown_checks = 0;

  // STIMULUS STATE

  digit_beat_t  digit_queue [$];
  logic [111:0] key_queue [$];
  bit  stream_junk = 0;
  bit  digit_hold = 0;
  bit  digit_retract = 0;
  int  digit_valid_percent = 100;
  int  digit_gap_percent = 0;
  int  digit_gap_max = 1;
  int  digit_gap_left = 0;
  bit  digit_presented = 0;
  bit  key_hold = 0;
  bit  key_retract = 0;
  int  key_valid_percent = 100;
  int  key_gap_percent = 0;
  int  key_gap_max = 1;
  int  key_gap_left = 0;
  bit  key_presented = 0;
  int  result_mode = READY_HIGH;
  int  result_ready_percent = 100;
  int  pattern_low = 1;
  int  pattern_high = 1;
  int  pattern_count = 0;
  bit  pattern_in_low = 0;

  int          slot_entry [PAIRS];
  int unsigned value_cap = 0;
  int          value_mode = VALUES_RANDOM;
  int          last_flip_percent = 0;
  bit          scramble_prime = 0;
  int          key_skip = 0;

  logic [31:0] prime_file [0:63];
  int unsigned case_primes [$];
  int unsigned large_primes [$];
  int unsigned large_minimum = 0;

  // REGISTER MASTER STATE

  reg_command_t reg_commands [$];
  reg_command_t master_command;
  int           master_state = 0;
  int           command_count = 0;
  int           active_number = 0;
  int           reg_req_edges = 0;
  realtime      reg_request_time = 0;
  bit           access_disturbed = 0;
  longint       last_reset_cfg_cycle = -1000;
  bit           reg_done [int];
  bit           reg_done_aborted [int];
  logic [31:0]  reg_done_data [int];
  realtime      reg_done_ack_time [int];
  int           reg_done_edges [int];

  bit          previous_req = 0;
  bit          previous_ack = 0;
  bit          previous_write = 0;
  logic [31:0] previous_rdata = '0;
  int          cfg_low_edges = 0;
  int          cfg_high_edges = 0;
  int          core_low_cfg_edges = 0;

  // REPORTING

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL %0d error(s) in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS

  longint unsigned random_state [4];

  function automatic longint unsigned next_random(int stream);
    longint unsigned x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int unsigned random_below(int stream, longint unsigned bound);
    return 32'(next_random(stream) % bound);
  endfunction

  function automatic bit random_chance(int stream, int percent);
    return random_below(stream, 100) < percent;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_below(stream, longint'(high - low + 1)));
  endfunction

  // WALK AND ARITHMETIC

  function automatic void walk_decode(int index, int pairs, int slots, int digits, bit order,
                                      output int address, output int digit);
    int tile_pairs;
    tile_pairs = pairs * slots;
    if (!order) begin
      address = index / digits;
      digit = index % digits;
    end else begin
      address = index % tile_pairs;
      digit = index / tile_pairs;
    end
  endfunction

  function automatic int tile_beats();
    return geo_pairs * geo_slots * geo_digits;
  endfunction

  function automatic logic [31:0] geometry_word(int pairs, int slots, int digits, bit order);
    logic [31:0] word;
    word = '0;
    word[8:0] = 9'(pairs - 1);
    word[17:9] = 9'(slots - 1);
    word[26:18] = 9'(digits - 1);
    word[27] = order;
    return word;
  endfunction

  function automatic logic [31:0] prime_word(bit valid, int unsigned q);
    return valid ? {1'b1, 3'b000, 28'(q)} : 32'h0;
  endfunction

  function automatic bit prime_acceptable(int unsigned q);
    return q[0] && q >= 3;
  endfunction

  function automatic logic [55:0] expected_beat(expected_t e, bit use_new, int component);
    longint unsigned q;
    longint unsigned lane0;
    longint unsigned lane1;
    if (use_new ? !e.new_valid : !e.old_valid) return '0;
    q = use_new ? 64'(e.new_q) : 64'(e.old_q);
    lane0 = (component == 0) ? e.sum00 : e.sum10;
    lane1 = (component == 0) ? e.sum01 : e.sum11;
    return {28'(lane1 % q), 28'(lane0 % q)};
  endfunction

  // Expected throughput of a back-to-back stream of one geometry, cycles per tile
  function automatic int table_cycles(bit order, int digits, int tile_pairs);
    if (!order) begin
      if (digits == 1) return 2 * tile_pairs;
      if (digits == 2) begin
        if (tile_pairs <= 2) return 2 * tile_pairs;
        if (tile_pairs % 2 == 0) return 3 * tile_pairs;
        return 3 * tile_pairs + 1;
      end
      if (tile_pairs % 2 == 0 || tile_pairs == 1) return tile_pairs * digits;
      return tile_pairs * digits + 3;
    end
    if (digits == 1) return 2 * tile_pairs;
    if (tile_pairs <= 3) return (digits + 1) * tile_pairs - 1;
    if (tile_pairs % 2 == 0) return (digits + 1) * tile_pairs + 2;
    return (digits + 1) * tile_pairs + 3 * digits - 2;
  endfunction

  // MODEL RESET

  function automatic void model_core_reset();
    for (int i = 0; i < 16; i++) begin
      entry_valid[i] = 0;
      entry_q[i] = 0;
    end
    geo_pairs = 512;
    geo_slots = 1;
    geo_digits = 3;
    geo_order = 0;
    walk_index = 0;
    flag_must = '0;
    flag_may = '0;
    for (int c = 0; c < 2; c++)
      for (int a = 0; a < PAIRS; a++)
        for (int l = 0; l < 2; l++)
          accumulator[c][a][l] = 0;
    model_keys.delete();
    expected_results.delete();
    result_phase = 0;
    beats_total = 0;
    finals_total = 0;
    keys_total = 0;
    results_total = 0;
    stall_total = 0;
    stall_slack = 0;
    beat_at_previous_edge = 0;
    for (int i = 0; i < 4; i++) begin
      history_cycle[i] = -100;
      history_address[i] = -1;
    end
    for (int i = 0; i < 8; i++) slot_cycle[i] = -100;
    last_accept_cycle = -100;
    last_final_cycle = -100;
    meet_state = NOT_MET;
    credits_free = QUEUE_DEPTH;
    transfer_delay1 = 0;
    transfer_delay2 = 0;
    last_result_transfer_cycle = -100;
    previous_checked = 0;
  endfunction

  always @(negedge rst_n) model_core_reset();

  // STREAM DRIVERS

  always @(posedge clk) begin
    bit transfer;
    bit present;
    transfer = digit_valid && digit_ready;
    if (stream_junk) begin
      digit_valid <= next_random(RNG_DIGIT) % 2 == 0;
      digit_data <= 56'(next_random(RNG_DIGIT));
      digit_prime <= 4'(next_random(RNG_DIGIT));
      digit_last <= next_random(RNG_DIGIT) % 2 == 0;
      digit_presented = 0;
      digit_gap_left = 0;
    end else begin
      if (digit_presented && transfer) begin
        if (digit_queue.size() != 0) void'(digit_queue.pop_front());
        if (digit_gap_percent != 0 && random_chance(RNG_DIGIT, digit_gap_percent))
          digit_gap_left = 1 + int'(random_below(RNG_DIGIT, longint'(digit_gap_max)));
      end
      present = 0;
      if (digit_queue.size() != 0 && !digit_hold) begin
        if (digit_retract) present = random_chance(RNG_DIGIT, digit_valid_percent);
        else if (digit_presented && !transfer) present = 1;
        else if (digit_gap_left != 0) digit_gap_left--;
        else present = 1;
      end
      if (present) begin
        digit_valid <= 1;
        digit_data <= digit_queue[0].data;
        digit_prime <= digit_queue[0].prime;
        digit_last <= digit_queue[0].last;
      end else begin
        digit_valid <= 0;
        digit_data <= 56'(next_random(RNG_DIGIT));
        digit_prime <= 4'(next_random(RNG_DIGIT));
        digit_last <= next_random(RNG_DIGIT) % 2 == 0;
      end
      digit_presented = present;
    end
  end

  always @(posedge clk) begin
    bit transfer;
    bit present;
    transfer = key_valid && key_ready;
    if (stream_junk) begin
      key_valid <= next_random(RNG_KEY) % 2 == 0;
      key_data <= 112'({next_random(RNG_KEY), next_random(RNG_KEY)});
      key_presented = 0;
      key_gap_left = 0;
    end else begin
      if (key_presented && transfer) begin
        if (key_queue.size() != 0) void'(key_queue.pop_front());
        if (key_gap_percent != 0 && random_chance(RNG_KEY, key_gap_percent))
          key_gap_left = 1 + int'(random_below(RNG_KEY, longint'(key_gap_max)));
      end
      present = 0;
      if (key_queue.size() != 0 && !key_hold) begin
        if (key_retract) present = random_chance(RNG_KEY, key_valid_percent);
        else if (key_presented && !transfer) present = 1;
        else if (key_gap_left != 0) key_gap_left--;
        else present = 1;
      end
      if (present) begin
        key_valid <= 1;
        key_data <= key_queue[0];
      end else begin
        key_valid <= 0;
        key_data <= 112'({next_random(RNG_KEY), next_random(RNG_KEY)});
      end
      key_presented = present;
    end
  end

  always @(posedge clk) begin
    if (stream_junk) begin
      result_ready <= next_random(RNG_RESULT) % 2 == 0;
    end else begin
      case (result_mode)
        READY_HIGH: result_ready <= 1;
        READY_LOW: result_ready <= 0;
        READY_RANDOM: result_ready <= random_chance(RNG_RESULT, result_ready_percent);
        default: begin
          // Low and high phases of changing length, so release meets every phase of the credit loop
          pattern_count++;
          if (pattern_in_low && pattern_count >= pattern_low) begin
            pattern_in_low = 0;
            pattern_count = 0;
            pattern_low = pattern_low % 37 + 1;
          end else if (!pattern_in_low && pattern_count >= pattern_high) begin
            pattern_in_low = 1;
            pattern_count = 0;
            pattern_high = pattern_high % 5 + 1;
          end
          result_ready <= !pattern_in_low;
        end
      endcase
    end
  end

  // CORE MONITOR AND SCOREBOARD

  function automatic int and3(int left, int right);
    if (left == 0 || right == 0) return 0;
    if (left == 2 || right == 2) return 2;
    return 1;
  endfunction

  function automatic bit conflict_at(longint at, int address);
    for (int i = 0; i < 4; i++)
      if (history_cycle[i] == at - 3 && history_address[i] != address && history_address[i][0] == address[0])
        return 1;
    return 0;
  endfunction

  function automatic void accept_beat();
    held_key_t key;
    expected_t e;
    int address;
    int digit;
    bit final_beat;
    int entry;
    int slot;
    longint unsigned product;
    walk_decode(walk_index, geo_pairs, geo_slots, geo_digits, geo_order, address, digit);
    final_beat = digit == geo_digits - 1;
    if (model_keys.size() == 0) begin
      fail("digit beat accepted without a key pair");
      key = '0;
    end else begin
      key = model_keys.pop_front();
    end
    if (digit_last !== final_beat) begin
      flag_must[FLAG_LAST] = 1;
      flag_may[FLAG_LAST] = 1;
    end
    if (conflict_at(cycle, address))
      fail($sformatf("beat %0d (pair %0d) accepted while it conflicts with the beat three edges before", beats_total, address));
    if (final_beat && last_final_cycle == cycle - 1)
      fail($sformatf("final beat %0d accepted one edge after the previous final beat", beats_total));
    if (final_beat && credits_free < 2)
      fail($sformatf("final beat %0d accepted with %0d result credits free", beats_total, credits_free));

    for (int l = 0; l < LANES; l++) begin
      product = 64'(digit_data[28*l +: 28]) * 64'(key.data[56*l +: 28]);
      accumulator[0][address][l] = accumulator[0][address][l] + product;
      product = 64'(digit_data[28*l +: 28]) * 64'(key.data[56*l+28 +: 28]);
      accumulator[1][address][l] = accumulator[1][address][l] + product;
    end

    // A pair written back by one of the three beats before takes that data and skips the bank read
    slot = int'(cycle % 8);
    slot_cycle[slot] = cycle;
    slot_address[slot] = address;
    slot_reads[slot] = 1;
    for (int i = 0; i < 4; i++)
      if (history_cycle[i] >= cycle - 3 && history_address[i] == address) slot_reads[slot] = 0;
    for (int c = 0; c < 2; c++)
      slot_data[slot][c] = final_beat ? '0 : {accumulator[c][address][1], accumulator[c][address][0]};

    if (final_beat) begin
      entry = int'(digit_prime);
      e.sum00 = accumulator[0][address][0];
      e.sum01 = accumulator[0][address][1];
      e.sum10 = accumulator[1][address][0];
      e.sum11 = accumulator[1][address][1];
      e.old_valid = entry_valid[entry];
      e.old_q = 28'(entry_q[entry]);
      if (entry_pending[entry]) begin
        e.new_valid = 1;
        e.new_q = 28'(entry_pending_q[entry]);
        e.epoch = 32'(entry_pending_epoch[entry]);
      end else begin
        e.new_valid = e.old_valid;
        e.new_q = e.old_q;
        e.epoch = 0;
      end
      if (!e.old_valid || !e.new_valid) flag_may[FLAG_INVALID] = 1;
      if (!e.old_valid && !e.new_valid) flag_must[FLAG_INVALID] = 1;
      e.entry = digit_prime;
      e.accept_cycle = 64'(cycle);
      e.number = 32'(finals_total);
      expected_results.push_back(e);
      for (int c = 0; c < 2; c++)
        for (int l = 0; l < 2; l++)
          accumulator[c][address][l] = 0;
      credits_free -= 2;
      last_final_cycle = cycle;
      finals_total++;
    end

    if (walk_index == 0) tile_first_cycles.push_back(cycle);
    history_cycle[history_next] = cycle;
    history_address[history_next] = address;
    history_next = (history_next + 1) % 4;
    walk_index = (walk_index + 1) % tile_beats();
    meet_state = NOT_MET;
    last_accept_cycle = cycle;
    beats_total++;
  endfunction

  function automatic void check_result(logic [55:0] data);
    expected_t e;
    bit old_match;
    bit new_match;
    bit used_new;
    longint rise;
    int latency;
    if (expected_results.size() == 0) begin
      fail($sformatf("result beat 0x%014h with no final beat outstanding", data));
      return;
    end
    if (result_phase == 0) begin
      result_first_data = data;
      result_phase = 1;
      return;
    end
    e = expected_results.pop_front();
    result_phase = 0;
    old_match = result_first_data == expected_beat(e, 0, 0) && data == expected_beat(e, 0, 1);
    new_match = result_first_data == expected_beat(e, 1, 0) && data == expected_beat(e, 1, 1);
    if (!old_match && !new_match) begin
      fail($sformatf("final beat %0d (entry %0d, q %0d%s): got %014h %014h, expected %014h %014h",
                     e.number, e.entry, e.old_q, e.old_valid ? "" : " invalid",
                     result_first_data, data, expected_beat(e, 0, 0), expected_beat(e, 0, 1)));
      if (e.epoch != 0)
        $display("  or with the new entry (q %0d): %014h %014h", e.new_q, expected_beat(e, 1, 0), expected_beat(e, 1, 1));
      return;
    end
    used_new = new_match && !old_match;
    if (e.epoch != 0) begin
      if (used_new) begin
        epoch_new_seen[int'(e.epoch)] = 1;
        epoch_new_results[int'(e.epoch)] = epoch_new_results.exists(int'(e.epoch)) ? epoch_new_results[int'(e.epoch)] + 1 : 1;
      end else if (old_match && !new_match) begin
        if (epoch_new_seen.exists(int'(e.epoch)))
          fail($sformatf("final beat %0d used the old entry %0d after a later beat used the new one", e.number, e.entry));
        epoch_old_results[int'(e.epoch)] = epoch_old_results.exists(int'(e.epoch)) ? epoch_old_results[int'(e.epoch)] + 1 : 1;
      end
    end
    if (old_match != new_match && (used_new ? !e.new_valid : !e.old_valid)) flag_must[FLAG_INVALID] = 1;

    // Latency of the second beat when it did not wait behind earlier beats
    rise = result_offer_cycle - 1;
    if (longint'(e.accept_cycle) + RESULT_RISE + 1 >= last_result_transfer_cycle) begin
      latency = int'(rise - longint'(e.accept_cycle));
      if (latency > max_latency) max_latency = latency;
      if (latency > LATENCY_BOUND) fail($sformatf("final beat %0d result latency %0d edges", e.number, latency));
    end
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    bit discard;
    int settle_edges;
    int quiet_edges;
    int address;
    int digit;
    bit next_final;
    int c_sweep;
    int c_key;
    int c_hold;
    int c_pace;
    int c_credit;
    int c_commit;
    int gate;
    int gate_no_commit;
    int prediction;
    int key_prediction;
    int valid_prediction;
    bit conflict_now;
    bit digit_transfer;
    bit key_transfer;
    bit result_transfer;
    longint balance;
    longint rise;

    cycle = cycle + 1;
    in_reset = !rst_n;

    // Test mode takes the reset from the pin, two edges ahead of the synchronizer
    settle_edges = scan_mode ? TEST_RESET_SETTLE_EDGES : RESET_SETTLE_EDGES;
    quiet_edges = scan_mode ? 0 : 2;
    if (in_reset) begin
      core_low_edges++;
    end else begin
      if (core_low_edges != 0) begin
        release_cycle = cycle;
        sweep_zero_until = cycle + (scan_mode ? SWEEP_CYCLES - 2 : SWEEP_CYCLES + 1);
        sweep_unknown_until = cycle + SWEEP_CYCLES + 8;
      end
      core_low_edges = 0;
    end
    discard = in_reset || cycle <= release_cycle + quiet_edges;

    if (transfer_delay2) credits_free++;

    // digit_ready
    walk_decode(walk_index, geo_pairs, geo_slots, geo_digits, geo_order, address, digit);
    next_final = digit == geo_digits - 1;
    conflict_now = conflict_at(cycle, address);
    if (in_reset || cycle <= sweep_zero_until) c_sweep = 0;
    else if (clear_window || cycle <= sweep_unknown_until) c_sweep = 2;
    else c_sweep = 1;
    if (model_keys.size() == 0) c_key = 0;
    else if (cycle >= longint'(model_keys[0].cycle) + KEY_LATENCY) c_key = 1;
    else if (model_keys[0].exact) c_key = cycle >= longint'(model_keys[0].cycle) + KEY_EMPTY_LATENCY ? 1 : 0;
    else c_key = 2;
    if (meet_state == MET) c_hold = cycle >= last_accept_cycle + 3 ? 1 : 0;
    else if (meet_state == MET_UNKNOWN) c_hold = cycle >= last_accept_cycle + 3 ? 1 : 2;
    else c_hold = 1;
    c_pace = (next_final && last_final_cycle == cycle - 1) ? 0 : 1;
    c_credit = (next_final && credits_free < 2) ? 0 : 1;
    c_commit = (next_final && prime_window) ? 2 : 1;
    gate_no_commit = and3(c_sweep, and3(c_key, and3(c_pace, c_credit)));
    gate = and3(gate_no_commit, c_commit);
    prediction = and3(gate, and3(conflict_now ? 0 : 1, c_hold));
    if (geometry_window && prediction == 1) prediction = 2;
    if (in_reset) prediction = core_low_edges >= settle_edges ? 0 : 2;
    if (prediction != 2) begin
      ready_checks++;
      if (digit_ready !== prediction[0])
        fail($sformatf("digit_ready %b, expected %0d (next beat %0d pair %0d%s: sweep %0d key %0d conflict %0b hold %0d pace %0d credits %0d)",
                       digit_ready, prediction, walk_index, address, next_final ? " final" : "",
                       c_sweep, c_key, conflict_now, c_hold, c_pace, credits_free));
    end else begin
      unknown_checks++;
    end
    if (cycle >= trace_from && cycle <= trace_to)
      $display("cycle %0d: dv %b dr %b pred %0d next %0d pair %0d%s sweep %0d key %0d conflict %b hold %0d met %0d pace %0d credits %0d commit %0d geo %b kv %b kr %b rv %b rr %b",
               cycle, digit_valid, digit_ready, prediction, walk_index, address, next_final ? " final" : "", c_sweep, c_key,
               conflict_now, c_hold, meet_state, c_pace, credits_free, c_commit, geometry_window, key_valid, key_ready, result_valid, result_ready);
    if (conflict_now) begin
      if (gate == 1) meet_state = MET;
      else if (gate == 2 && meet_state == NOT_MET) meet_state = MET_UNKNOWN;
    end

    // Hold-off while a register write executes
    if (!in_reset && prime_window && next_final && gate_no_commit == 1 && !conflict_now && c_hold == 1 && !digit_ready)
      prime_holdoff++;
    if (!in_reset && geometry_window && gate == 1 && !conflict_now && c_hold == 1 && !digit_ready)
      geometry_holdoff++;

    // key_ready
    balance = keys_total - beats_total + (beat_at_previous_edge ? 1 : 0);
    if (in_reset) key_prediction = core_low_edges >= settle_edges ? 0 : 2;
    else if (cycle <= release_cycle + quiet_edges) key_prediction = 0;
    else if (cycle == release_cycle + quiet_edges + 1) key_prediction = 2;
    else key_prediction = balance < KEY_DEPTH ? 1 : 0;
    if (key_prediction != 2 && key_ready !== key_prediction[0])
      fail($sformatf("key_ready %b, expected %0d with %0d key pairs held", key_ready, key_prediction, balance));

    // result_valid
    if (in_reset) begin
      valid_prediction = core_low_edges >= settle_edges ? 0 : 2;
    end else if (cycle <= release_cycle + 2) begin
      valid_prediction = 0;
    end else if (expected_results.size() == 0) begin
      valid_prediction = 0;
    end else begin
      rise = longint'(expected_results[0].accept_cycle) + RESULT_RISE + result_phase;
      if (rise < last_result_transfer_cycle) rise = last_result_transfer_cycle;
      valid_prediction = rise < cycle ? 1 : 0;
    end
    if (valid_prediction != 2 && result_valid !== valid_prediction[0])
      fail($sformatf("result_valid %b, expected %0d (%0d final beats outstanding, beat %0d)",
                     result_valid, valid_prediction, expected_results.size(), result_phase));

    // Transfers
    digit_transfer = digit_valid && digit_ready;
    key_transfer = key_valid && key_ready;
    result_transfer = result_valid && result_ready;
    if (!discard && digit_valid && !digit_ready) stall_total++;
    if (rst_n && cycle <= release_cycle + 2 && digit_valid) stall_slack++;
    if (result_valid && !(previous_result_valid && !previous_result_transfer)) result_offer_cycle = cycle;
    if (!discard && previous_checked && previous_result_valid && !previous_result_ready) begin
      if (!result_valid) fail("result_valid fell without a transfer");
      else if (result_data !== previous_result_data) fail("result_data changed while waiting for result_ready");
    end

    beat_at_previous_edge = 0;
    if (!discard) begin
      if (digit_transfer) begin
        accept_beat();
        beat_at_previous_edge = 1;
      end
      if (key_transfer) begin
        // No pair held for KEY_EMPTY_EDGES edges when every earlier pair was used before them
        model_keys.push_back({key_data, 64'(cycle), model_keys.size() == 0 && last_accept_cycle < cycle - KEY_EMPTY_EDGES});
        keys_total++;
      end
      if (result_transfer) begin
        check_result(result_data);
        results_total++;
        last_result_transfer_cycle = cycle;
      end
    end

    if (!rst_n || !cfg_rst_n || scan_en || digit_valid || key_valid || result_valid || reg_req || reg_ack
        || clear_window || cycle <= sweep_unknown_until || expected_results.size() != 0)
      last_busy_cycle = cycle;

    transfer_delay2 = transfer_delay1;
    transfer_delay1 = !discard && result_transfer;
    previous_result_valid = result_valid;
    previous_result_ready = result_ready;
    previous_result_transfer = result_transfer;
    previous_result_data = result_data;
    previous_checked = !discard;
  end

  // IDLE SLICE
  // The inputs of this cycle are settled at the falling edge
  always @(negedge clk) begin
    slice_idle = cycle - last_busy_cycle >= IDLE_EDGES && rst_n && cfg_rst_n && !scan_en && !digit_valid && !key_valid
                 && !reg_req && !reg_ack && !result_valid;
    if (slice_idle) idle_cycles++;
  end

  // REGISTER MASTER

  function automatic void register_request(reg_command_t command);
    int index;
    if (!command.write) return;
    if (command.address[7:6] == 2'b01 && command.address[1:0] == 0) begin
      index = int'(command.address[5:2]);
      if (prime_acceptable(command.data[27:0])) begin
        epoch_count++;
        entry_pending[index] = 1;
        entry_pending_q[index] = command.data[27:0];
        entry_pending_epoch[index] = epoch_count;
        prime_window = 1;
        prime_holdoff = 0;
      end
    end else if (command.address == ADDR_GEOMETRY) begin
      geometry_window = 1;
      geometry_holdoff = 0;
    end else if (command.address == ADDR_CONTROL && command.data[0]) begin
      clear_window = 1;
      clear_request_cycle = cycle;
    end
  endfunction

  function automatic void register_ack(reg_command_t command, logic [31:0] data);
    bit before_reset;
    int index;
    logic [31:0] expected;
    before_reset = !rst_n;
    if (prime_window && prime_holdoff > PRIME_HOLDOFF_BOUND)
      fail($sformatf("final beats held off %0d cycles by a PRIME write", prime_holdoff));
    if (verbose && geometry_window) note($sformatf("GEOMETRY write 0x%08h held digit_ready low %0d cycles", command.data, geometry_holdoff));
    if (geometry_window && geometry_holdoff > GEOMETRY_HOLDOFF_BOUND)
      fail($sformatf("digit_ready held low %0d cycles by a GEOMETRY write", geometry_holdoff));
    prime_window = 0;
    geometry_window = 0;

    if (command.write) begin
      if (command.address[7:6] == 2'b01 && command.address[1:0] == 0) begin
        index = int'(command.address[5:2]);
        if (prime_acceptable(command.data[27:0])) begin
          if (!before_reset) begin
            entry_valid[index] = 1;
            entry_q[index] = command.data[27:0];
          end
          entry_pending[index] = 0;
        end else if (!before_reset) begin
          flag_must[FLAG_PRIME] = 1;
          flag_may[FLAG_PRIME] = 1;
        end
      end else if (command.address == ADDR_STATUS && !before_reset) begin
        flag_must = flag_must & ~command.data[3:0];
        flag_may = flag_may & ~command.data[3:0];
      end else if (command.address == ADDR_CONTROL && command.data[0] && clear_window) begin
        if (!before_reset) begin
          walk_index = 0;
          for (int c = 0; c < 2; c++)
            for (int a = 0; a < PAIRS; a++)
              for (int l = 0; l < 2; l++)
                accumulator[c][a][l] = 0;
        end
        // A CLEAR that may meet a running sweep has no known zero window
        if (before_reset || clear_request_cycle <= sweep_unknown_until || release_cycle > clear_request_cycle) begin
          if (sweep_unknown_until < cycle + CLEAR_READY_BOUND + 1) sweep_unknown_until = cycle + CLEAR_READY_BOUND + 1;
        end else begin
          sweep_zero_until = clear_request_cycle + SWEEP_CYCLES;
          sweep_unknown_until = clear_request_cycle + CLEAR_READY_BOUND;
        end
      end
    end else if (command.check != CHECK_NONE && !before_reset) begin
      case (command.check)
        CHECK_ID: if (data !== ID_VALUE) fail($sformatf("ID read 0x%08h", data));
        CHECK_GEOMETRY: begin
          expected = geometry_word(geo_pairs, geo_slots, geo_digits, geo_order);
          if (data !== expected) fail($sformatf("GEOMETRY read 0x%08h, expected 0x%08h", data, expected));
        end
        default: begin
          index = int'(command.address[5:2]);
          expected = prime_word(entry_valid[index], entry_q[index]);
          if (data !== expected && !(entry_pending[index] && data === prime_word(1, entry_pending_q[index])))
            fail($sformatf("PRIME[%0d] read 0x%08h, expected 0x%08h", index, data, expected));
        end
      endcase
    end
    clear_window = 0;
  endfunction

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      if (master_state != 0) begin
        reg_done_aborted[active_number] = master_state == 1;
        reg_done_data[active_number] = '0;
        reg_done_ack_time[active_number] = 0;
        reg_done_edges[active_number] = reg_req_edges;
        reg_done[active_number] = 1;
      end
      master_state = 0;
      reg_req <= 0;
    end else begin
      case (master_state)
        0: begin
          if (reg_commands.size() != 0 && !reg_ack) begin
            master_command = reg_commands.pop_front();
            active_number = int'(master_command.number);
            reg_write <= master_command.write;
            reg_addr <= master_command.address;
            reg_wdata <= master_command.data;
            reg_req <= 1;
            reg_req_edges = 0;
            reg_request_time = $realtime;
            access_disturbed = cfg_cycle - last_reset_cfg_cycle <= 24;
            register_request(master_command);
            master_state = 1;
          end
        end
        1: begin
          reg_req_edges++;
          if (!rst_n) access_disturbed = 1;
          if (reg_ack) begin
            if (!access_disturbed) begin
              if (reg_req_edges > ACK_BOUND + 1 && !(master_command.write && master_command.address[7:6] == 2'b01
                  && prime_acceptable(master_command.data[27:0]) && reg_req_edges <= PRIME_ACK_BOUND + 1))
                fail($sformatf("reg_ack for address 0x%02h came %0d cfg_clk edges after reg_req", master_command.address, reg_req_edges));
            end
            reg_done_data[active_number] = reg_rdata;
            reg_done_ack_time[active_number] = $realtime;
            reg_done_edges[active_number] = reg_req_edges;
            register_ack(master_command, reg_rdata);
            reg_req <= 0;
            master_state = 2;
          end
        end
        default: begin
          if (!reg_ack) begin
            reg_done_aborted[active_number] = 0;
            reg_done[active_number] = 1;
            master_state = 0;
          end
        end
      endcase
    end
  end

  // CONFIGURATION MONITOR

  always @(posedge cfg_clk) begin
    bit quiet;
    cfg_cycle++;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    if (!rst_n) core_low_cfg_edges++;
    else core_low_cfg_edges = 0;
    if (!rst_n || !cfg_rst_n) last_reset_cfg_cycle = cfg_cycle;
    quiet = !cfg_rst_n || cfg_high_edges <= 2;

    if (!cfg_rst_n && cfg_low_edges >= (scan_mode ? TEST_RESET_SETTLE_EDGES : RESET_SETTLE_EDGES) && reg_ack)
      fail("reg_ack high during the configuration reset");
    if (!quiet) begin
      if (reg_ack && !previous_ack && !previous_req) fail("reg_ack rose without a request");
      if (!reg_ack && previous_ack && previous_req) fail("reg_ack fell while reg_req was high");
      if (reg_ack && previous_ack && !previous_write && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while reg_ack was high");
      if (reg_ack && !previous_ack && core_low_cfg_edges >= 6) fail("reg_ack rose while the core was in reset");
    end
    previous_req = reg_req;
    previous_ack = reg_ack;
    previous_write = reg_write;
    previous_rdata = reg_rdata;
  end

  // TEST TASKS

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int reg_issue(bit write, logic [7:0] address, logic [31:0] data, int check);
    reg_command_t command;
    command_count++;
    command.number = 32'(command_count);
    command.write = write;
    command.address = address;
    command.data = data;
    command.check = 2'(check);
    reg_commands.push_back(command);
    return command_count;
  endfunction

  task automatic reg_wait(int number, output logic [31:0] data, output bit aborted);
    int waited;
    waited = 0;
    while (!reg_done.exists(number)) begin
      @(negedge clk);
      waited++;
      if (waited > 40000) begin
        fail($sformatf("register access %0d never completed", number));
        data = '0;
        aborted = 1;
        return;
      end
    end
    data = reg_done_data[number];
    aborted = reg_done_aborted[number];
  endtask

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data);
    int number;
    bit aborted;
    number = reg_issue(write, address, value, CHECK_NONE);
    reg_wait(number, data, aborted);
    if (aborted) fail($sformatf("register access to 0x%02h aborted", address));
  endtask

  task automatic reg_write_word(logic [7:0] address, logic [31:0] value);
    logic [31:0] data;
    reg_access(1, address, value, data);
  endtask

  task automatic reg_read_word(logic [7:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  task automatic do_reg_expect(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value) fail($sformatf("%s: read 0x%08h at 0x%02h, expected 0x%08h", what, data, address, value));
  endtask

  // STATUS against the model, sticky flags within their uncertainty
  task automatic do_status_check(int sweep, string what);
    logic [31:0] data;
    reg_read_word(ADDR_STATUS, data);
    for (int b = 0; b < 4; b++) begin
      if (flag_must[b] && !data[b]) fail($sformatf("%s: STATUS 0x%08h, flag %0d clear", what, data, b));
      if (!flag_may[b] && data[b]) fail($sformatf("%s: STATUS 0x%08h, flag %0d set", what, data, b));
    end
    if (data[8] !== (walk_index != 0)) fail($sformatf("%s: STATUS 0x%08h, tile_open should be %0d", what, data, walk_index != 0));
    if (sweep != 2 && data[9] !== sweep[0]) fail($sformatf("%s: STATUS 0x%08h, sweep_active should be %0d", what, data, sweep));
    if (data[31:10] != 0 || data[7:4] != 0) fail($sformatf("%s: STATUS 0x%08h has unlisted bits set", what, data));
    // Settle flags that could go either way
    for (int b = 0; b < 4; b++) begin
      flag_must[b] = data[b];
      flag_may[b] = data[b];
    end
  endtask

  task automatic status_clear(logic [3:0] mask);
    reg_write_word(ADDR_STATUS, {28'h0, mask});
  endtask

  task automatic write_prime(int index, int unsigned q);
    reg_write_word(ADDR_PRIME + 8'(4 * index), q);
  endtask

  task automatic do_check_prime(int index);
    do_reg_expect(ADDR_PRIME + 8'(4 * index), prime_word(entry_valid[index], entry_q[index]), $sformatf("PRIME[%0d]", index));
  endtask

  task automatic do_load_table(bit large_only);
    for (int i = 0; i < 16; i++)
      write_prime(i, large_only ? large_primes[i % large_primes.size()] : case_primes[i % case_primes.size()]);
  endtask

  // GEOMETRY write with the digit stream stopped at a tile start or in mid-tile
  task automatic do_geometry_write(int pairs, int slots, int digits, bit order, bit expect_refused);
    logic [31:0] previous_word;
    logic [31:0] word;
    logic [31:0] data;
    previous_word = geometry_word(geo_pairs, geo_slots, geo_digits, geo_order);
    word = geometry_word(pairs, slots, digits, order);
    reg_write_word(ADDR_GEOMETRY, word);
    reg_read_word(ADDR_GEOMETRY, data);
    if (expect_refused) begin
      if (data !== previous_word) fail($sformatf("GEOMETRY write 0x%08h should be refused, reads 0x%08h", word, data));
      flag_must[FLAG_GEOMETRY] = 1;
      flag_may[FLAG_GEOMETRY] = 1;
    end else begin
      if (data !== word) fail($sformatf("GEOMETRY write 0x%08h should be taken, reads 0x%08h", word, data));
      geo_pairs = pairs;
      geo_slots = slots;
      geo_digits = digits;
      geo_order = order;
    end
  endtask

  function automatic int unsigned slot_limit(int entry);
    int unsigned limit;
    limit = Q_TOP + 1;
    if (entry_valid[entry]) limit = entry_q[entry];
    if (entry_pending[entry] && entry_pending_q[entry] < limit) limit = entry_pending_q[entry];
    if (value_cap != 0 && value_cap < limit) limit = value_cap;
    return limit;
  endfunction

  function automatic logic [27:0] draw_value(int unsigned limit);
    case (value_mode)
      VALUES_MAX: return 28'(limit - 1);
      VALUES_CORNER: begin
        case (random_below(RNG_TEST, 5))
          0: return 28'd0;
          1: return 28'(limit - 1);
          2: return (limit > 1) ? 28'd1 : 28'd0;
          default: return 28'(random_below(RNG_TEST, longint'(limit)));
        endcase
      end
      default: return 28'(random_below(RNG_TEST, longint'(limit)));
    endcase
  endfunction

  // Queue tiles of the geometry in effect, digit and key streams both in walk order
  function automatic void do_push_tiles(int count);
    int beats;
    int address;
    int digit;
    int entry;
    bit final_beat;
    int unsigned limit;
    digit_beat_t beat;
    logic [111:0] key;
    beats = tile_beats();
    for (int tile = 0; tile < count; tile++) begin
      for (int n = 0; n < beats; n++) begin
        walk_decode(n, geo_pairs, geo_slots, geo_digits, geo_order, address, digit);
        entry = slot_entry[address / geo_pairs];
        final_beat = digit == geo_digits - 1;
        limit = slot_limit(entry);
        beat.data = {draw_value(limit), draw_value(limit)};
        beat.prime = (final_beat || !scramble_prime) ? 4'(entry) : 4'(next_random(RNG_TEST));
        beat.last = final_beat;
        if (last_flip_percent != 0 && random_chance(RNG_TEST, last_flip_percent)) beat.last = !final_beat;
        key = {draw_value(limit), draw_value(limit), draw_value(limit), draw_value(limit)};
        digit_queue.push_back(beat);
        if (key_skip != 0) key_skip--;
        else key_queue.push_back(key);
      end
    end
  endfunction

  // Key pairs sent ahead of the next tile, below every large prime, which that tile then uses
  function automatic void push_spare_keys(int count);
    for (int i = 0; i < count; i++)
      key_queue.push_back({draw_value(large_minimum), draw_value(large_minimum), draw_value(large_minimum), draw_value(large_minimum)});
    key_skip += count;
  endfunction

  function automatic void entries_all(int entry);
    for (int s = 0; s < PAIRS; s++) slot_entry[s] = entry;
  endfunction

  function automatic void entries_random_large();
    for (int s = 0; s < PAIRS; s++) slot_entry[s] = int'(random_below(RNG_TEST, 16));
  endfunction

  function automatic void stream_defaults();
    digit_hold = 0;
    digit_retract = 0;
    digit_valid_percent = 100;
    digit_gap_percent = 0;
    digit_gap_max = 1;
    key_hold = 0;
    key_retract = 0;
    key_valid_percent = 100;
    key_gap_percent = 0;
    key_gap_max = 1;
    result_mode = READY_HIGH;
    result_ready_percent = 100;
    last_flip_percent = 0;
    scramble_prime = 0;
    value_mode = VALUES_RANDOM;
  endfunction

  task automatic stop_digits();
    digit_hold = 1;
    core_cycles(3);
  endtask

  task automatic do_wait_digits_drained(int limit, string what);
    int waited;
    waited = 0;
    while (digit_queue.size() != 0 || digit_presented) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d digit beats still waiting after %0d cycles", what, digit_queue.size(), limit));
        return;
      end
    end
  endtask

  task automatic do_wait_results_drained(int limit, string what);
    int waited;
    waited = 0;
    while (expected_results.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d final beats without results after %0d cycles", what, expected_results.size(), limit));
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic do_wait_idle(int limit, string what);
    do_wait_digits_drained(limit, what);
    do_wait_results_drained(limit, what);
  endtask

  // Let the key stream run ahead until the slice holds its full key depth or the queue is empty
  task automatic do_prefill_keys();
    int waited;
    waited = 0;
    while (key_queue.size() != 0 && keys_total - beats_total < KEY_DEPTH && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    core_cycles(KEY_LATENCY + 2);
  endtask

  task automatic wait_sweep_done();
    while (cycle <= sweep_unknown_until + 1 || clear_window) @(negedge clk);
  endtask

  task automatic do_check_counters(string what);
    logic [31:0] data;
    reg_read_word(ADDR_BEAT_COUNT, data);
    if (data !== 32'(beats_total)) fail($sformatf("%s: BEAT_COUNT %0d, expected %0d", what, data, beats_total));
    reg_read_word(ADDR_RESULT_COUNT, data);
    if (data !== 32'(results_total)) fail($sformatf("%s: RESULT_COUNT %0d, expected %0d", what, data, results_total));
    reg_read_word(ADDR_STALL_COUNT, data);
    if (longint'(data) < stall_total || longint'(data) > stall_total + stall_slack)
      fail($sformatf("%s: STALL_COUNT %0d, expected %0d to %0d", what, data, stall_total, stall_total + stall_slack));
  endtask

  // Core reset pulse with the streams offering junk, then fresh traffic from the first cycle after it
  task automatic core_reset_begin();
    rst_n = 0;
    stream_junk = 1;
    digit_queue.delete();
    key_queue.delete();
    key_skip = 0;
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    stream_junk = 0;
  endtask

  // Geometry of a back-to-back phase, its tiles, and the throughput table check
  task automatic do_stream_phase(int pairs, int slots, int digits, bit order, int tiles, bit check_table);
    int expected_cycles;
    int measured;
    string label;
    label = $sformatf("%s P=%0d T=%0d D=%0d x%0d", order ? "digit-major" : "limb-major", pairs, slots, digits, tiles);
    stop_digits();
    do_wait_results_drained(20000, label);
    if (walk_index != 0) fail($sformatf("%s: walk not at a tile start", label));
    if (geo_pairs != pairs || geo_slots != slots || geo_digits != digits || geo_order != order)
      do_geometry_write(pairs, slots, digits, order, 0);
    do_push_tiles(tiles);
    do_prefill_keys();
    tile_first_cycles.delete();
    digit_hold = 0;
    do_wait_idle(tiles * tile_beats() * 8 + 20000, label);
    if (check_table) begin
      expected_cycles = table_cycles(order, digits, pairs * slots);
      for (int i = 1; i + 1 < tile_first_cycles.size(); i++) begin
        measured = int'(tile_first_cycles[i + 1] - tile_first_cycles[i]);
        if (measured != expected_cycles)
          fail($sformatf("%s: tile %0d took %0d cycles, expected %0d", label, i, measured, expected_cycles));
      end
    end
    if (verbose) note($sformatf("%s done, %0d beats so far", label, beats_total));
  endtask

  // TASK SERVICE

  // Shared test tasks run in this one process and tests call them through small wrappers, because Verilator
  // inlines a task at every call site and the bench would otherwise compile to tens of megabytes
  localparam int OP_EXPECT = 1;
  localparam int OP_STATUS = 2;
  localparam int OP_CHECK_PRIME = 3;
  localparam int OP_LOAD_TABLE = 4;
  localparam int OP_GEOMETRY = 5;
  localparam int OP_PUSH = 6;
  localparam int OP_WAIT_DIGITS = 7;
  localparam int OP_WAIT_RESULTS = 8;
  localparam int OP_WAIT_IDLE = 9;
  localparam int OP_PREFILL = 10;
  localparam int OP_COUNTERS = 11;
  localparam int OP_STREAM = 12;
  localparam int OP_SETTLE = 13;

  int          service_op = 0;
  logic [31:0] service_arg [6];
  string       service_text = "";
  int          service_serial = 0;
  int          service_served = 0;

  task automatic service_call(int op, logic [31:0] a0, logic [31:0] a1, logic [31:0] a2, logic [31:0] a3,
                             logic [31:0] a4, logic [31:0] a5, string text);
    service_op = op;
    service_arg[0] = a0;
    service_arg[1] = a1;
    service_arg[2] = a2;
    service_arg[3] = a3;
    service_arg[4] = a4;
    service_arg[5] = a5;
    service_text = text;
    service_serial++;
    wait (service_served == service_serial);
  endtask

  always @(service_serial) begin
    case (service_op)
      OP_EXPECT: do_reg_expect(service_arg[0][7:0], service_arg[1], service_text);
      OP_STATUS: do_status_check(int'(service_arg[0]), service_text);
      OP_CHECK_PRIME: do_check_prime(int'(service_arg[0]));
      OP_LOAD_TABLE: do_load_table(service_arg[0][0]);
      OP_GEOMETRY: do_geometry_write(int'(service_arg[0]), int'(service_arg[1]), int'(service_arg[2]), service_arg[3][0], service_arg[4][0]);
      OP_PUSH: do_push_tiles(int'(service_arg[0]));
      OP_WAIT_DIGITS: do_wait_digits_drained(int'(service_arg[0]), service_text);
      OP_WAIT_RESULTS: do_wait_results_drained(int'(service_arg[0]), service_text);
      OP_WAIT_IDLE: do_wait_idle(int'(service_arg[0]), service_text);
      OP_PREFILL: do_prefill_keys();
      OP_COUNTERS: do_check_counters(service_text);
      OP_STREAM: do_stream_phase(int'(service_arg[0]), int'(service_arg[1]), int'(service_arg[2]), service_arg[3][0],
                                 int'(service_arg[4]), service_arg[5][0]);
      OP_SETTLE: do_settle_prime(int'(service_arg[0]), service_arg[1], service_arg[2][0], service_arg[3], int'(service_arg[4]));
      default: fail($sformatf("unknown service operation %0d", service_op));
    endcase
    service_served = service_serial;
  end

  task automatic reg_expect(logic [7:0] address, logic [31:0] value, string what);
    service_call(OP_EXPECT, 32'(address), value, 0, 0, 0, 0, what);
  endtask

  task automatic status_check(int sweep, string what);
    service_call(OP_STATUS, sweep, 0, 0, 0, 0, 0, what);
  endtask

  task automatic check_prime(int index);
    service_call(OP_CHECK_PRIME, index, 0, 0, 0, 0, 0, "");
  endtask

  task automatic load_table(bit large_only);
    service_call(OP_LOAD_TABLE, 32'(large_only), 0, 0, 0, 0, 0, "");
  endtask

  task automatic geometry_write(int pairs, int slots, int digits, bit order, bit expect_refused);
    service_call(OP_GEOMETRY, pairs, slots, digits, 32'(order), 32'(expect_refused), 0, "");
  endtask

  task automatic push_tiles(int count);
    service_call(OP_PUSH, count, 0, 0, 0, 0, 0, "");
  endtask

  task automatic wait_digits_drained(int limit, string what);
    service_call(OP_WAIT_DIGITS, limit, 0, 0, 0, 0, 0, what);
  endtask

  task automatic wait_results_drained(int limit, string what);
    service_call(OP_WAIT_RESULTS, limit, 0, 0, 0, 0, 0, what);
  endtask

  task automatic wait_idle(int limit, string what);
    service_call(OP_WAIT_IDLE, limit, 0, 0, 0, 0, 0, what);
  endtask

  task automatic prefill_keys();
    service_call(OP_PREFILL, 0, 0, 0, 0, 0, 0, "");
  endtask

  task automatic check_counters(string what);
    service_call(OP_COUNTERS, 0, 0, 0, 0, 0, 0, what);
  endtask

  task automatic stream_phase(int pairs, int slots, int digits, bit order, int tiles, bit check_table);
    service_call(OP_STREAM, pairs, slots, digits, 32'(order), tiles, 32'(check_table), "");
  endtask

  task automatic settle_prime(int index, int unsigned old_q, bit old_valid, int unsigned new_q, int edges);
    service_call(OP_SETTLE, index, old_q, 32'(old_valid), new_q, edges, 0, "");
  endtask

  // TESTS

  task automatic bring_up(real length_ns);
    rst_n = 0;
    cfg_rst_n = 0;
    #(cfg_phase_ns + length_ns);
    cfg_rst_n = 1;
    #(0.29);
    rst_n = 1;
    core_cycles(8);
  endtask

  task automatic test_workload();
    int limb_cycles;
    int interval;
    bring_up(40.0);
    load_table(1);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_GEOMETRY, GEOMETRY_RESET, "GEOMETRY after reset");
    wait_sweep_done();

    // Seven limbs back to back at the reset geometry, keys and results never stalled
    stop_digits();
    for (int limb = 0; limb < 7; limb++) begin
      slot_entry[0] = limb % 16;
      push_tiles(1);
    end
    prefill_keys();
    tile_first_cycles.delete();
    digit_hold = 0;
    wait_idle(7 * 1536 * 2 + 2000, "workload");

    limb_cycles = 0;
    if (tile_first_cycles.size() != 7) fail($sformatf("workload: %0d limbs started", tile_first_cycles.size()));
    for (int i = 1; i + 1 < tile_first_cycles.size(); i++) begin
      interval = int'(tile_first_cycles[i + 1] - tile_first_cycles[i]);
      if (interval > limb_cycles) limb_cycles = interval;
    end
    $display("FIGURE limb_cycles %0d", limb_cycles);
    $display("FIGURE result_latency %0d", max_latency);
    if (limb_cycles != 1536) fail($sformatf("limb took %0d cycles, expected 1536", limb_cycles));
    if (max_latency != RESULT_RISE + 1) fail($sformatf("result latency %0d edges, expected %0d", max_latency, RESULT_RISE + 1));
    check_counters("workload");
    status_check(0, "workload");
  endtask

  task automatic test_digit_major();
    bring_up(40.0);
    load_table(1);
    wait_sweep_done();
    entries_random_large();

    // Digit-major tiles holding several limbs
    stream_phase(128, 4, 3, 1, 3, 1);
    stream_phase(64, 8, 2, 1, 3, 1);
    stream_phase(256, 2, 4, 1, 3, 1);
    stream_phase(512, 1, 3, 1, 3, 1);

    // Pass wraps of odd pair counts, where the released beat meets a same-bank write-back
    stream_phase(511, 1, 3, 1, 3, 1);
    stream_phase(5, 3, 3, 1, 4, 1);
    stream_phase(3, 5, 4, 1, 4, 1);
    stream_phase(1, 7, 3, 1, 6, 1);
    stream_phase(9, 9, 2, 1, 3, 1);
    stream_phase(33, 3, 5, 1, 3, 1);

    // Even pair counts and short tiles
    stream_phase(4, 4, 2, 1, 4, 1);
    stream_phase(6, 2, 5, 1, 4, 1);
    stream_phase(2, 2, 6, 1, 6, 1);
    stream_phase(128, 2, 1, 1, 3, 1);
    check_counters("digit-major");
    status_check(0, "digit-major");
  endtask

  task automatic test_small_tiles();
    bring_up(40.0);
    load_table(1);
    wait_sweep_done();
    entries_random_large();

    // One- and two-pair tiles back to back
    for (int order = 0; order < 2; order++) begin
      for (int digits = 1; digits <= 4; digits++) begin
        stream_phase(1, 1, digits, order[0], 24, 1);
        stream_phase(2, 1, digits, order[0], 16, 1);
        stream_phase(1, 2, digits, order[0], 16, 1);
      end
    end

    // Odd pair counts and wraps, the three-pair tile first
    for (int order = 0; order < 2; order++) begin
      for (int digits = 1; digits <= 5; digits++) begin
        stream_phase(3, 1, digits, order[0], 12, 1);
        stream_phase(5, 1, digits, order[0], 8, 1);
      end
    end
    stream_phase(5, 3, 3, 0, 4, 1);
    stream_phase(7, 1, 2, 0, 6, 1);
    stream_phase(3, 5, 4, 0, 4, 1);
    stream_phase(1, 7, 3, 0, 6, 1);
    stream_phase(9, 9, 2, 0, 3, 1);
    stream_phase(4, 4, 2, 0, 4, 1);
    stream_phase(6, 2, 5, 0, 4, 1);

    // Full-size limbs at D = 1 and 2, where pacing and the hold rule set the rate
    stream_phase(512, 1, 1, 0, 3, 1);
    stream_phase(512, 1, 2, 0, 3, 1);
    stream_phase(511, 1, 2, 0, 3, 1);
    stream_phase(511, 1, 3, 0, 3, 1);
    check_counters("small tiles");
    status_check(0, "small tiles");
  endtask

  task automatic test_gaps();
    longint first;
    longint gap_cycles;
    longint start_beats;
    bring_up(40.0);
    load_table(1);
    wait_sweep_done();
    entries_random_large();

    // Single-cycle gaps in digit_valid
    digit_gap_percent = 15;
    digit_gap_max = 1;
    stream_phase(512, 1, 3, 0, 2, 0);
    stream_phase(512, 1, 3, 1, 2, 0);
    stream_phase(5, 3, 3, 1, 6, 0);
    stream_phase(3, 1, 2, 0, 20, 0);
    stream_phase(3, 1, 3, 1, 20, 0);
    stream_phase(7, 1, 2, 1, 10, 0);

    // A non-final pass with gaps runs at full rate between them
    digit_gap_percent = 10;
    stop_digits();
    geometry_write(512, 1, 4, 1, 0);
    push_tiles(1);
    prefill_keys();
    start_beats = beats_total;
    gap_cycles = 0;
    first = -1;
    digit_hold = 0;
    while (beats_total < start_beats + 3 * 512) begin
      @(negedge clk);
      if (beats_total > start_beats && first < 0) first = cycle;
      if (first >= 0 && !digit_valid) gap_cycles++;
    end
    if (verbose) note($sformatf("three non-final passes with %0d gap cycles took %0d cycles", gap_cycles, cycle - first));
    // A gap costs itself and at most two hold cycles, while a stream locked at half rate would lose a cycle a beat
    if (cycle - first > 3 * 512 + 3 * gap_cycles + 8)
      fail($sformatf("three non-final passes with %0d gap cycles took %0d cycles", gap_cycles, cycle - first));
    wait_idle(20000, "gapped non-final passes");

    // Longer gaps, and offers withdrawn before a transfer
    digit_gap_percent = 20;
    digit_gap_max = 4;
    stream_phase(64, 4, 3, 1, 2, 0);
    stream_phase(33, 3, 2, 0, 2, 0);
    digit_gap_percent = 0;
    digit_retract = 1;
    digit_valid_percent = 70;
    stream_phase(512, 1, 3, 0, 1, 0);
    stream_phase(17, 3, 3, 1, 3, 0);
    digit_valid_percent = 35;
    stream_phase(2, 1, 2, 0, 40, 0);
    stream_phase(31, 1, 1, 1, 4, 0);
    check_counters("gaps");
  endtask

  task automatic test_keys();
    longint held;
    longint beats_before;
    longint keys_before;
    longint transfer_cycle;
    int gap;
    bring_up(40.0);
    load_table(1);
    wait_sweep_done();
    entries_random_large();

    // Fill the key FIFO with the digit stream stopped
    stop_digits();
    push_tiles(1);
    core_cycles(400);
    held = keys_total - beats_total;
    if (held != KEY_DEPTH) fail($sformatf("slice holds %0d key pairs with the digit stream stopped, expected %0d", held, KEY_DEPTH));
    if (key_ready) fail("key_ready high with the key FIFO full");
    digit_hold = 0;
    wait_idle(20000, "full key FIFO");

    // Digit beats offered with no key pairs held
    key_hold = 1;
    geometry_write(64, 2, 3, 1, 0);
    push_tiles(1);
    beats_before = beats_total;
    core_cycles(300);
    if (beats_total != beats_before) fail("digit beats accepted with the key FIFO empty");
    key_hold = 0;
    wait_idle(20000, "empty key FIFO");

    // Long key gaps and slow key arrival
    key_gap_percent = 2;
    key_gap_max = 300;
    stream_phase(64, 2, 3, 1, 2, 0);
    stream_phase(512, 1, 3, 0, 1, 0);
    key_gap_percent = 0;
    key_retract = 1;
    key_valid_percent = 30;
    stream_phase(512, 1, 2, 0, 1, 0);
    key_valid_percent = 60;
    digit_retract = 1;
    digit_valid_percent = 60;
    stream_phase(100, 5, 3, 1, 1, 0);
    key_retract = 0;
    digit_retract = 0;

    // Keys offered in bursts that refill the FIFO while beats run
    key_gap_percent = 1;
    key_gap_max = 150;
    stream_phase(3, 1, 1, 0, 200, 0);

    // Single key pairs after a key gap, each beat of a limb-major and a digit-major tile
    stream_defaults();
    for (int phase = 0; phase < 2; phase++) begin
      stop_digits();
      key_hold = 1;
      wait_idle(20000, "key gap probes");
      if (keys_total != beats_total) fail($sformatf("%0d key pairs held before the key gap probes", keys_total - beats_total));
      if (phase == 0) geometry_write(2, 1, 3, 0, 0);
      else geometry_write(3, 1, 2, 1, 0);
      push_tiles(2);
      digit_hold = 0;
      core_cycles(2);
      while (digit_queue.size() != 0) begin
        // Key transfer KEY_EMPTY_EDGES + 1 to 30 edges after the previous beat
        gap = digit_queue.size() % 3 == 0 ? KEY_EMPTY_EDGES + 1 : random_range(RNG_TEST, KEY_EMPTY_EDGES + 1, 30);
        while (cycle < last_accept_cycle + gap - 2) @(negedge clk);
        if (!digit_valid) fail("digit beat not offered before the key gap probe");
        keys_before = keys_total;
        beats_before = beats_total;
        key_hold = 0;
        @(negedge clk);
        key_hold = 1;
        @(negedge clk);
        transfer_cycle = cycle;
        if (keys_total != keys_before + 1) fail($sformatf("%0d key transfers for one key gap probe", keys_total - keys_before));
        while (beats_total == beats_before && cycle < transfer_cycle + 20) @(negedge clk);
        if (beats_total == beats_before)
          fail($sformatf("beat %0d not accepted within 20 edges of its key pair", beats_before));
        else if (cycle != transfer_cycle + KEY_EMPTY_LATENCY)
          fail($sformatf("beat %0d accepted %0d edges after its key pair, sent %0d edges after the previous beat, expected %0d",
                         beats_before, cycle - transfer_cycle, gap, KEY_EMPTY_LATENCY));
      end
      wait_idle(20000, "key gap probes");
    end
    key_hold = 0;
    check_counters("keys");
  endtask

  task automatic test_backpressure();
    longint finals_before;
    longint beats_before;
    bring_up(40.0);
    load_table(1);
    wait_sweep_done();
    entries_random_large();

    // Long back-pressure stops final beats when the credits run out, while non-final beats go on
    stop_digits();
    push_tiles(1);
    prefill_keys();
    result_mode = READY_LOW;
    finals_before = finals_total;
    digit_hold = 0;
    core_cycles(2000);
    if (finals_total - finals_before != QUEUE_DEPTH / 2)
      fail($sformatf("%0d final beats accepted under back-pressure, expected %0d", finals_total - finals_before, QUEUE_DEPTH / 2));
    result_mode = READY_HIGH;
    wait_idle(20000, "long back-pressure");

    stop_digits();
    geometry_write(512, 1, 3, 1, 0);
    push_tiles(1);
    prefill_keys();
    result_mode = READY_LOW;
    beats_before = beats_total;
    digit_hold = 0;
    core_cycles(1200);
    if (beats_total - beats_before < 1024) fail("non-final passes stopped under result back-pressure");
    result_mode = READY_HIGH;
    wait_idle(20000, "back-pressure in digit-major order");

    // Release in every phase of the credit loop
    result_mode = READY_PATTERN;
    stream_phase(512, 1, 3, 0, 2, 0);
    stream_phase(512, 1, 1, 0, 1, 0);
    stream_phase(256, 2, 2, 1, 1, 0);
    stream_phase(5, 3, 3, 1, 4, 0);
    stream_phase(1, 1, 1, 0, 100, 0);

    // Random back-pressure
    result_mode = READY_RANDOM;
    result_ready_percent = 50;
    stream_phase(512, 1, 3, 0, 1, 0);
    result_ready_percent = 10;
    stream_phase(64, 2, 2, 1, 1, 0);
    result_ready_percent = 90;
    stream_phase(512, 1, 1, 0, 1, 0);
    result_mode = READY_HIGH;
    stream_phase(512, 1, 3, 0, 2, 1);
    check_counters("back-pressure");
  endtask

  function automatic int entry_of(int unsigned q);
    for (int i = 0; i < 16; i++)
      if (entry_valid[i] && entry_q[i] == q) return i;
    return -1;
  endfunction

  task automatic test_primes();
    int valid_entries;
    int epoch;
    int number;
    longint start;
    logic [31:0] data;
    bit aborted;
    bring_up(40.0);

    // Entries 0 to 13 from the case file, 14 at 2^28-1, 15 left unwritten
    valid_entries = case_primes.size() < 14 ? case_primes.size() : 14;
    for (int i = 0; i < valid_entries; i++) write_prime(i, case_primes[i]);
    write_prime(14, Q_TOP);
    for (int i = 0; i < 16; i++) check_prime(i);

    // The smallest and the largest prime must be in the table
    if (entry_of(268435399) < 0) write_prime(13, 268435399);
    if (entry_of(3) < 0) write_prime(12, 3);

    // Refused entries
    foreach (case_primes[i]) if (!prime_acceptable(case_primes[i])) fail($sformatf("case prime %0d is not a valid modulus", case_primes[i]));
    write_prime(15, 0);
    write_prime(15, 1);
    write_prime(15, 2);
    write_prime(15, 268435398);
    write_prime(0, 4);
    check_prime(15);
    check_prime(0);
    status_check(2, "refused primes");
    status_clear(4'b0010);
    status_check(2, "prime_refused cleared");
    wait_sweep_done();

    // Every entry with random, corner and maximum values
    for (int s = 0; s < PAIRS; s++) slot_entry[s] = s % 15;
    stream_phase(34, 15, 3, 1, 1, 0);
    value_mode = VALUES_CORNER;
    stream_phase(34, 15, 5, 0, 1, 0);
    value_mode = VALUES_MAX;
    stream_phase(34, 15, 2, 0, 1, 0);
    value_mode = VALUES_RANDOM;

    // A final beat naming the unwritten entry
    entries_all(15);
    stream_phase(8, 2, 2, 1, 2, 0);
    status_check(0, "invalid entry");
    status_clear(4'b0100);
    status_check(0, "invalid_prime cleared");

    // Prime rewrite from 268369921 to 268435399 during a final pass, digit-major then limb-major
    write_prime(13, 268369921);
    entries_all(13);
    value_cap = 268369921;
    for (int pass = 0; pass < 2; pass++) begin
      stop_digits();
      if (pass == 0) geometry_write(512, 1, 2, 1, 0);
      else geometry_write(512, 1, 3, 0, 0);
      push_tiles(1);
      prefill_keys();
      start = beats_total;
      digit_hold = 0;
      while (beats_total < start + (pass == 0 ? 700 : 800)) @(negedge clk);
      number = reg_issue(1, ADDR_PRIME + 8'd52, pass == 0 ? 268435399 : 268369921, CHECK_NONE);
      wait_request(number, 0.01);
      epoch = epoch_count;
      reg_wait(number, data, aborted);
      wait_idle(20000, "prime rewrite");

      // The rewrite must land inside the pass, with final beats on both sides of the commit
      if (!epoch_old_results.exists(epoch) || !epoch_new_results.exists(epoch))
        fail($sformatf("prime rewrite %0d: %0d final beats on the old entry and %0d on the new between reg_req and reg_ack", pass,
                       epoch_old_results.exists(epoch) ? epoch_old_results[epoch] : 0,
                       epoch_new_results.exists(epoch) ? epoch_new_results[epoch] : 0));
      else if (verbose)
        note($sformatf("prime rewrite %0d: %0d final beats on the old entry, then %0d on the new", pass,
                       epoch_old_results[epoch], epoch_new_results[epoch]));
      check_prime(13);
    end

    // Rewrite of an invalid entry while final beats name it
    entries_all(15);
    stop_digits();
    geometry_write(256, 2, 2, 1, 0);
    push_tiles(1);
    prefill_keys();
    start = beats_total;
    digit_hold = 0;
    while (beats_total < start + 600) @(negedge clk);
    write_prime(15, 268435399);
    wait_idle(20000, "first write of an entry in use");
    check_prime(15);
    status_check(0, "entry written during use");
    status_clear(4'b1111);
    value_cap = 0;
    check_counters("primes");
  endtask

  task automatic test_limits();
    int entry_top;
    int entry_largest;
    int entry_three;
    bring_up(40.0);
    entry_top = 0;
    entry_largest = 1;
    entry_three = 2;
    write_prime(entry_top, Q_TOP);
    write_prime(entry_largest, 268435399);
    write_prime(entry_three, 3);
    for (int i = 3; i < 16; i++) write_prime(i, large_primes[i % large_primes.size()]);
    wait_sweep_done();

    // 256 maximum-value digits, exactly, at 2^28-1 and at the largest prime
    value_mode = VALUES_MAX;
    slot_entry[0] = entry_top;
    slot_entry[1] = entry_largest;
    stream_phase(2, 2, 256, 0, 1, 0);
    stream_phase(2, 2, 256, 1, 1, 0);
    value_mode = VALUES_RANDOM;
    entries_all(entry_three);
    stream_phase(4, 1, 256, 0, 1, 0);

    // D = 257 and oversized tiles are refused
    geometry_write(2, 2, 257, 0, 1);
    geometry_write(512, 2, 3, 0, 1);
    geometry_write(2, 512, 1, 1, 1);
    geometry_write(512, 1, 256, 1, 0);
    geometry_write(1, 512, 256, 0, 0);
    status_check(0, "refused geometry");
    status_clear(4'b0001);
    status_check(0, "geometry_refused cleared");

    // The largest tiles that are allowed, slot by slot
    value_mode = VALUES_CORNER;
    for (int s = 0; s < PAIRS; s++) slot_entry[s] = 3 + s % 13;
    stream_phase(1, 512, 2, 0, 1, 0);
    stream_phase(1, 512, 1, 1, 2, 1);
    stream_phase(512, 1, 5, 1, 1, 0);
    value_mode = VALUES_RANDOM;
    check_counters("limits");
  endtask

  task automatic test_config();
    logic [7:0] unmapped [$];
    int remaining;
    longint request_cycle;
    longint first_accept;
    longint beats_before;
    logic [31:0] data;
    bring_up(40.0);

    // GEOMETRY writes are refused while the sweep after the core reset runs
    geometry_write(4, 4, 4, 1, 1);
    status_check(1, "after reset");
    status_clear(4'b0001);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_GEOMETRY, GEOMETRY_RESET, "GEOMETRY reset value");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    for (int i = 0; i < 16; i++) reg_expect(ADDR_PRIME + 8'(4 * i), 32'h0, "PRIME reset value");
    reg_expect(ADDR_BEAT_COUNT, 32'h0, "BEAT_COUNT reset value");
    reg_expect(ADDR_RESULT_COUNT, 32'h0, "RESULT_COUNT reset value");
    reg_expect(ADDR_STALL_COUNT, 32'h0, "STALL_COUNT reset value");
    wait_sweep_done();
    status_check(0, "sweep done");

    // Read-only and unmapped addresses
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after write");
    unmapped = '{8'h1C, 8'h20, 8'h24, 8'h3C, 8'h80, 8'hBC, 8'hC0, 8'hFC, 8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h0D, 8'h41, 8'h42, 8'h43, 8'h7F};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped 0x%02h", unmapped[i]));
    end
    reg_expect(ADDR_GEOMETRY, GEOMETRY_RESET, "GEOMETRY after unmapped writes");
    reg_expect(ADDR_PRIME, 32'h0, "PRIME[0] after unmapped writes");
    status_check(0, "after unmapped writes");

    // GEOMETRY fields, limits and refusals
    geometry_write(1, 1, 1, 0, 0);
    geometry_write(512, 1, 256, 1, 0);
    geometry_write(1, 512, 1, 0, 0);
    geometry_write(16, 32, 7, 1, 0);
    geometry_write(3, 170, 200, 0, 0);
    geometry_write(2, 512, 3, 0, 1);
    geometry_write(512, 2, 3, 1, 1);
    geometry_write(23, 23, 3, 0, 1);
    geometry_write(8, 8, 257, 0, 1);
    reg_write_word(ADDR_GEOMETRY, 32'hF000_0000 | geometry_word(5, 6, 7, 1));
    reg_expect(ADDR_GEOMETRY, geometry_word(5, 6, 7, 1), "GEOMETRY with unlisted bits written");
    geo_pairs = 5;
    geo_slots = 6;
    geo_digits = 7;
    geo_order = 1;
    status_check(0, "refused geometry");

    // Write-one-to-clear
    status_clear(4'b0000);
    status_check(0, "STATUS written with 0");
    status_clear(4'b1110);
    status_check(0, "STATUS other bits cleared");
    reg_write_word(ADDR_STATUS, 32'h0000_0300);
    status_check(0, "STATUS read-only bits written");
    status_clear(4'b0001);
    status_check(0, "geometry_refused cleared");

    // Invalid entry and the tile_open flag
    entries_all(7);
    stop_digits();
    geometry_write(4, 2, 3, 0, 0);
    push_tiles(1);
    prefill_keys();
    digit_hold = 0;
    while (beats_total < 10) @(negedge clk);
    stop_digits();
    status_check(0, "tile open");
    digit_hold = 0;
    wait_idle(20000, "tile on an invalid entry");
    status_check(0, "invalid_prime set");
    status_clear(4'b0100);
    status_check(0, "invalid_prime cleared");
    stream_phase(1, 1, 1, 0, 1, 0);
    status_check(0, "tile of one beat");

    // PRIME entries accepted and refused, upper bits ignored
    for (int i = 0; i < 16; i++) write_prime(i, (i % 2 == 0) ? case_primes[i % case_primes.size()] : Q_TOP - 2 * i);
    for (int i = 0; i < 16; i++) check_prime(i);
    reg_write_word(ADDR_PRIME + 8'd8, 32'hF000_0000 | 32'd268369921);
    check_prime(2);
    write_prime(3, 0);
    write_prime(4, 268435398);
    write_prime(5, 1);
    check_prime(3);
    check_prime(4);
    check_prime(5);
    status_check(0, "prime refused");
    status_clear(4'b0010);
    status_check(0, "prime_refused cleared");

    // Counters count beats, results and stalls, and ignore writes and CLEAR
    for (int i = 0; i < 16; i++) write_prime(i, large_primes[i % large_primes.size()]);
    entries_random_large();
    key_gap_percent = 5;
    key_gap_max = 20;
    result_mode = READY_RANDOM;
    result_ready_percent = 60;
    stream_phase(64, 4, 3, 1, 1, 0);
    stream_phase(512, 1, 3, 0, 1, 0);
    key_gap_percent = 0;
    result_mode = READY_HIGH;
    check_counters("counters");
    reg_write_word(ADDR_BEAT_COUNT, 32'h1234_5678);
    reg_write_word(ADDR_RESULT_COUNT, 32'h1234_5678);
    reg_write_word(ADDR_STALL_COUNT, 32'h1234_5678);
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after CLEAR");
    check_counters("counters after writes and CLEAR");
    wait_sweep_done();
    status_check(0, "after CLEAR");
    stream_phase(16, 4, 3, 1, 2, 0);
    check_counters("counters after the last tile");

    // CLEAR, digit_last and mid-tile GEOMETRY writes
    load_table(1);
    wait_sweep_done();
    value_cap = large_minimum;
    entries_random_large();

    // Geometry write in mid-tile is refused and the tile finishes in the old geometry
    stop_digits();
    geometry_write(16, 4, 3, 1, 0);
    push_tiles(2);
    prefill_keys();
    beats_before = beats_total;
    digit_hold = 0;
    while (beats_total < beats_before + 80) @(negedge clk);
    stop_digits();
    status_check(0, "mid-tile");
    geometry_write(4, 2, 3, 0, 1);
    status_check(0, "mid-tile geometry write");
    digit_hold = 0;
    wait_idle(20000, "tile after refused geometry");
    status_clear(4'b0001);
    stream_phase(4, 2, 3, 0, 2, 1);

    // digit_last disagreeing with the walk, both ways
    last_flip_percent = 8;
    stream_phase(8, 3, 3, 0, 2, 0);
    status_check(0, "digit_last mismatch");
    status_clear(4'b1000);
    status_check(0, "last_mismatch cleared");
    last_flip_percent = 0;
    stream_phase(8, 3, 3, 1, 1, 0);
    status_check(0, "digit_last agreeing");

    // CLEAR in mid-tile with results back-pressured
    stop_digits();
    geometry_write(64, 2, 3, 1, 0);
    push_tiles(1);
    prefill_keys();
    beats_before = beats_total;
    digit_hold = 0;
    while (beats_total < beats_before + 300) @(negedge clk);
    result_mode = READY_LOW;
    stop_digits();
    reg_write_word(ADDR_CONTROL, 32'h1);
    status_check(1, "CLEAR in mid-tile");
    geometry_write(8, 8, 2, 0, 1);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    remaining = digit_queue.size();
    digit_queue.delete();
    key_skip = remaining;
    push_tiles((remaining + tile_beats() - 1) / tile_beats());
    digit_hold = 0;
    core_cycles(60);
    result_mode = READY_HIGH;
    wait_idle(20000, "tile after CLEAR");
    status_check(0, "after CLEAR");
    status_clear(4'b0001);

    // CLEAR while beats flow, then CLEAR during its own sweep
    stop_digits();
    push_tiles(2);
    prefill_keys();
    beats_before = beats_total;
    digit_hold = 0;
    while (beats_total < beats_before + 150) @(negedge clk);
    reg_write_word(ADDR_CONTROL, 32'h1);
    stop_digits();
    request_cycle = clear_request_cycle;
    reg_write_word(ADDR_CONTROL, 32'h1);
    remaining = digit_queue.size();
    digit_queue.delete();
    key_skip = remaining;
    push_tiles((remaining + tile_beats() - 1) / tile_beats());
    beats_before = beats_total;
    digit_hold = 0;
    first_accept = -1;
    while (first_accept < 0) begin
      @(negedge clk);
      if (beats_total != beats_before) first_accept = cycle;
      if (cycle > request_cycle + 2000) break;
    end
    if (first_accept < 0 || first_accept > request_cycle + CLEAR_READY_BOUND + 1)
      fail($sformatf("first beat after two CLEARs at cycle %0d, first CLEAR requested at %0d", first_accept, request_cycle));
    wait_idle(20000, "tile after a CLEAR during the sweep");
    status_check(0, "after two CLEARs");
    status_clear(4'b1111);

    // CLEAR at a tile start keeps held key pairs, counters and geometry
    stop_digits();
    push_tiles(1);
    core_cycles(200);
    reg_write_word(ADDR_CONTROL, 32'h1);
    status_check(1, "CLEAR at a tile start");
    wait_sweep_done();
    digit_hold = 0;
    wait_idle(20000, "tile after CLEAR at a tile start");
    reg_read_word(ADDR_GEOMETRY, data);
    if (data !== geometry_word(geo_pairs, geo_slots, geo_digits, geo_order)) fail("GEOMETRY changed by CLEAR");
    check_counters("control");
    value_cap = 0;

    // GEOMETRY writes at a tile start with key pairs already held
    value_cap = large_minimum;
    for (int i = 0; i < 4; i++) begin
      stop_digits();
      push_spare_keys(40 + 30 * i);
      prefill_keys();
      stream_phase(4 + i, 2, 3 - i % 2, i % 2, 3, 1);
    end
    value_cap = 0;
    check_counters("config");
    status_check(0, "config");
  endtask

  // Random stream settings for a round of traffic
  task automatic random_knobs();
    digit_retract = random_chance(RNG_TEST, 40);
    digit_valid_percent = random_range(RNG_TEST, 30, 100);
    digit_gap_percent = random_chance(RNG_TEST, 50) ? random_range(RNG_TEST, 0, 30) : 0;
    digit_gap_max = random_range(RNG_TEST, 1, 6);
    key_retract = random_chance(RNG_TEST, 30);
    key_valid_percent = random_range(RNG_TEST, 40, 100);
    key_gap_percent = random_chance(RNG_TEST, 30) ? random_range(RNG_TEST, 0, 10) : 0;
    key_gap_max = random_range(RNG_TEST, 1, 60);
    result_mode = random_chance(RNG_TEST, 40) ? READY_HIGH : READY_RANDOM;
    result_ready_percent = random_range(RNG_TEST, 20, 100);
    scramble_prime = random_chance(RNG_TEST, 50);
    value_mode = random_chance(RNG_TEST, 70) ? VALUES_RANDOM : VALUES_CORNER;
  endtask

  task automatic random_geometry(output int pairs, output int slots, output int digits, output bit order);
    int choice;
    choice = random_range(RNG_TEST, 0, 9);
    case (choice)
      0: pairs = 1;
      1: pairs = 2;
      2: pairs = 3;
      3: pairs = random_range(RNG_TEST, 4, 16);
      4: pairs = random_range(RNG_TEST, 17, 64);
      5: pairs = 512;
      6: pairs = 256;
      default: pairs = random_range(RNG_TEST, 1, 128);
    endcase
    slots = random_range(RNG_TEST, 1, 512 / pairs < 8 ? 512 / pairs : 8);
    digits = random_chance(RNG_TEST, 20) ? random_range(RNG_TEST, 4, 9) : random_range(RNG_TEST, 1, 3);
    order = random_chance(RNG_TEST, 50);
    while (pairs * slots * digits > 2400 && digits > 1) digits--;
  endtask

  // After a configuration reset, settle an aborted PRIME write by reading the entry back
  task automatic do_settle_prime(int index, int unsigned old_q, bit old_valid, int unsigned new_q, int edges);
    logic [31:0] data;
    reg_read_word(ADDR_PRIME + 8'(4 * index), data);
    if (edges == 0 && data !== prime_word(old_valid, old_q))
      fail($sformatf("PRIME[%0d] write dropped before any edge saw reg_req took effect: 0x%08h", index, data));
    else if (edges >= 3 && data !== prime_word(1, new_q))
      fail($sformatf("PRIME[%0d] write seen for %0d edges did not take effect: 0x%08h", index, edges, data));
    else if (data !== prime_word(old_valid, old_q) && data !== prime_word(1, new_q))
      fail($sformatf("PRIME[%0d] reads 0x%08h after an interrupted write", index, data));
    if (data[31]) begin
      entry_valid[index] = 1;
      entry_q[index] = data[27:0];
    end
    entry_pending[index] = 0;
  endtask

  task automatic test_resets();
    int kind;
    real length;
    int pairs;
    int slots;
    int digits;
    bit order;
    int inflight;
    int first_access;
    int target;
    int unsigned old_q;
    int unsigned new_q;
    bit old_valid;
    logic [31:0] data;
    bit aborted;
    bit inflight_write;
    int follow;
    int acked;
    longint low_edge;
    longint release_edge;
    bring_up(RESET_MIN_NS);
    load_table(1);
    value_cap = large_minimum;
    wait_sweep_done();
    for (int round = 0; round < 9; round++) begin
      kind = round % 3;
      length = round < 3 ? RESET_MIN_NS : RESET_MIN_NS + real'(random_range(RNG_TEST, 0, 40)) + 0.13;

      // Mid-traffic start state
      stop_digits();
      wait_results_drained(40000, "reset round start");
      if (cycle <= sweep_unknown_until) wait_sweep_done();
      random_geometry(pairs, slots, digits, order);
      geometry_write(pairs, slots, digits, order, 0);
      entries_random_large();
      random_knobs();
      push_tiles(3);
      digit_hold = 0;
      core_cycles(random_range(RNG_TEST, 50, 1500));

      // A register access in flight when the reset comes
      target = random_range(RNG_TEST, 0, 15);
      old_valid = entry_valid[target];
      old_q = entry_q[target];
      new_q = large_primes[random_below(RNG_TEST, large_primes.size())];
      inflight_write = random_chance(RNG_TEST, 60);
      if (inflight_write) inflight = reg_issue(1, ADDR_PRIME + 8'(4 * target), new_q, CHECK_NONE);
      else inflight = reg_issue(0, ADDR_ID, '0, CHECK_ID);
      #(real'(random_range(RNG_TEST, 0, 60)) + 0.41);
      note($sformatf("round %0d: %s reset for %0.2f ns with %0d beats done", round,
                     kind == 0 ? "core" : (kind == 1 ? "configuration" : "both"), length, beats_total));

      if (kind == 1) begin
        cfg_rst_n = 0;
        #(length);
        first_access = reg_issue(0, ADDR_GEOMETRY, '0, CHECK_GEOMETRY);
        cfg_rst_n = 1;
        reg_wait(inflight, data, aborted);
        reg_wait(first_access, data, aborted);
        if (aborted) fail("access after the configuration reset aborted");
        if (inflight_write && reg_done_aborted[inflight]) settle_prime(target, old_q, old_valid, new_q, reg_done_edges[inflight]);
        digit_hold = 0;
      end else begin
        core_reset_begin();
        if (kind == 2) cfg_rst_n = 0;
        #(length);
        push_tiles(1);
        if (kind == 2 && random_chance(RNG_TEST, 50)) begin
          cfg_rst_n = 1;
          #(real'(random_range(RNG_TEST, 0, 9)) + 0.23);
        end
        first_access = reg_issue(0, ADDR_GEOMETRY, '0, CHECK_GEOMETRY);
        core_reset_end();
        if (kind == 2 && !cfg_rst_n) begin
          #(real'(random_range(RNG_TEST, 0, 9)) + 0.17);
          cfg_rst_n = 1;
        end
        reg_wait(inflight, data, aborted);
        reg_wait(first_access, data, aborted);
        if (aborted) fail("access after the core reset aborted");
        if (data !== GEOMETRY_RESET) fail($sformatf("GEOMETRY after the core reset reads 0x%08h", data));
        if (kind == 2 && inflight_write && reg_done_aborted[inflight]) entry_pending[target] = 0;
        load_table(1);
      end
      wait_idle(60000, "reset round");
      status_check(0, "reset round end");
      status_clear(4'b1111);
      check_counters("reset round end");
      stream_defaults();
    end

    // TEST MODE WITH SCAN_EN LOW

    // Core reset pulses of the minimum length, the first in mid-traffic and the others during the sweep
    stop_digits();
    scan_mode = 1;
    core_cycles(4);
    entries_random_large();
    push_tiles(2);
    digit_hold = 0;
    core_cycles(200);
    for (int pulse = 0; pulse < 3; pulse++) begin
      core_reset_begin();
      low_edge = cycle + 1;
      repeat (32 + 9 * pulse) begin
        @(negedge clk);
        if (key_ready) fail($sformatf("key_ready high %0d edges into a core reset in test mode", cycle - low_edge + 1));
      end
      first_access = reg_issue(0, ADDR_GEOMETRY, '0, CHECK_GEOMETRY);
      core_reset_end();
      release_edge = cycle + 1;
      core_cycles(2);
      if (!key_ready) fail($sformatf("key_ready low at edge %0d, two edges after rst_n was sampled high in test mode", release_edge + 2));
      reg_wait(first_access, data, aborted);
      if (aborted) fail("access after a core reset in test mode aborted");
      if (data !== GEOMETRY_RESET) fail($sformatf("GEOMETRY after a core reset in test mode reads 0x%08h", data));
      core_cycles(random_range(RNG_TEST, 20, 200));
    end

    // Traffic and registers after the reset
    wait_sweep_done();
    write_prime(0, large_primes[0]);
    check_prime(0);
    entries_all(0);
    stream_phase(8, 2, 3, 0, 3, 1);
    stream_phase(5, 1, 2, 1, 3, 1);
    reg_expect(ADDR_ID, ID_VALUE, "ID in test mode");
    check_counters("test mode");
    status_check(0, "test mode");

    // Configuration reset across every phase of a read, then an access in its first cycle after
    acked = 0;
    for (int offset = 0; offset < 16; offset++) begin
      first_access = reg_issue(0, offset % 2 == 0 ? ADDR_ID : ADDR_GEOMETRY, '0, offset % 2 == 0 ? CHECK_ID : CHECK_GEOMETRY);
      wait_request(first_access, 3.0 * real'(offset) + 0.29);
      if (reg_ack) acked++;
      cfg_rst_n = 0;
      #(RESET_MIN_NS);
      follow = reg_issue(0, ADDR_PRIME, '0, CHECK_PRIME);
      cfg_rst_n = 1;
      reg_wait(first_access, data, aborted);
      reg_wait(follow, data, aborted);
      if (aborted) fail("access after a configuration reset in test mode aborted");
    end
    if (acked == 0) fail("no configuration reset in test mode came while reg_ack was high");

    scan_mode = 0;
    core_cycles(8);
    reg_expect(ADDR_ID, ID_VALUE, "ID after test mode");
    stream_phase(4, 1, 3, 0, 2, 0);
  endtask

  // Wait until the master has raised reg_req for an access, then until offset_ns after that rise
  task automatic wait_request(int number, real offset_ns);
    @(posedge reg_req);
    if (active_number != number) fail($sformatf("access %0d raised reg_req, expected %0d", active_number, number));
    #(offset_ns);
  endtask

  task automatic test_reset_crossing();
    int number;
    int follow;
    realtime release_time;
    logic [31:0] data;
    bit aborted;
    int unsigned first_q;
    int unsigned second_q;
    bring_up(40.0);
    first_q = large_primes[0];
    second_q = large_primes[1 % large_primes.size()];

    // Core reset in every cycle of a PRIME read
    for (int offset = 0; offset < 64; offset++) begin
      write_prime(3, first_q);
      number = reg_issue(0, ADDR_PRIME + 8'd12, '0, CHECK_NONE);
      wait_request(number, real'(offset) + 0.31);
      core_reset_begin();
      #(RESET_MIN_NS);
      core_reset_end();
      release_time = $realtime;
      follow = reg_issue(0, ADDR_GEOMETRY, '0, CHECK_NONE);
      reg_wait(number, data, aborted);
      if (aborted) fail("read held across a core reset was aborted");
      else if (reg_done_ack_time[number] < release_time) begin
        if (data !== prime_word(1, first_q)) fail($sformatf("read acknowledged before the core reset returned 0x%08h", data));
      end else if (data !== 32'h0) begin
        fail($sformatf("read replayed after the core reset returned 0x%08h at offset %0d", data, offset));
      end
      reg_wait(follow, data, aborted);
      if (data !== GEOMETRY_RESET) fail($sformatf("first access after the core reset read GEOMETRY 0x%08h", data));
    end

    // Core reset in every cycle of a PRIME write
    for (int offset = 0; offset < 110; offset++) begin
      write_prime(4, first_q);
      number = reg_issue(1, ADDR_PRIME + 8'd16, second_q, CHECK_NONE);
      wait_request(number, real'(offset) + 0.53);
      core_reset_begin();
      #(RESET_MIN_NS);
      core_reset_end();
      release_time = $realtime;
      reg_wait(number, data, aborted);
      reg_read_word(ADDR_PRIME + 8'd16, data);
      if (reg_done_ack_time[number] < release_time) begin
        if (data !== 32'h0) fail($sformatf("write acknowledged before the core reset left PRIME[4] 0x%08h", data));
      end else if (data !== prime_word(1, second_q)) begin
        fail($sformatf("write replayed after the core reset left PRIME[4] 0x%08h at offset %0d", data, offset));
      end
    end

    // A GEOMETRY write across a core reset is replayed into the sweep and refused
    for (int offset = 0; offset < 48; offset++) begin
      wait_sweep_done();
      geometry_write(8, 2, 3, 1, 0);
      status_clear(4'b1111);
      number = reg_issue(1, ADDR_GEOMETRY, geometry_word(16, 2, 2, 0), CHECK_NONE);
      wait_request(number, real'(offset) + 0.71);
      core_reset_begin();
      #(RESET_MIN_NS);
      core_reset_end();
      release_time = $realtime;
      reg_wait(number, data, aborted);
      reg_read_word(ADDR_GEOMETRY, data);
      if (data !== GEOMETRY_RESET) fail($sformatf("GEOMETRY 0x%08h after a write across the core reset", data));
      reg_read_word(ADDR_STATUS, data);
      if (reg_done_ack_time[number] < release_time) begin
        if (data[0]) fail("geometry_refused set by a write acknowledged before the core reset");
      end else if (!data[0]) begin
        fail("write replayed into the sweep after the core reset was not refused");
      end
    end

    // Configuration reset in every cycle of a PRIME write, then an access in its first cycle after
    wait_sweep_done();
    for (int offset = 0; offset < 110; offset++) begin
      write_prime(5, first_q);
      number = reg_issue(1, ADDR_PRIME + 8'd20, second_q, CHECK_NONE);
      wait_request(number, real'(offset) + 0.37);
      cfg_rst_n = 0;
      #(RESET_MIN_NS);
      follow = reg_issue(0, ADDR_GEOMETRY, '0, CHECK_GEOMETRY);
      cfg_rst_n = 1;
      reg_wait(number, data, aborted);
      reg_wait(follow, data, aborted);
      if (aborted) fail("first access after the configuration reset aborted");
      if (reg_done_aborted[number]) settle_prime(5, first_q, 1, second_q, reg_done_edges[number]);
      else check_prime(5);
    end

    // Configuration reset in every cycle of a read
    for (int offset = 0; offset < 64; offset++) begin
      number = reg_issue(0, ADDR_STATUS, '0, CHECK_NONE);
      wait_request(number, real'(offset) + 0.19);
      cfg_rst_n = 0;
      #(RESET_MIN_NS);
      follow = reg_issue(0, ADDR_ID, '0, CHECK_ID);
      cfg_rst_n = 1;
      reg_wait(number, data, aborted);
      reg_wait(follow, data, aborted);
      if (aborted) fail("first access after the configuration reset aborted");
    end

    // Both resets in every cycle of a PRIME write leave the entry invalid
    for (int offset = 0; offset < 80; offset++) begin
      write_prime(6, first_q);
      number = reg_issue(1, ADDR_PRIME + 8'd24, second_q, CHECK_NONE);
      wait_request(number, real'(offset) + 0.83);
      cfg_rst_n = 0;
      core_reset_begin();
      #(RESET_MIN_NS);
      follow = reg_issue(0, ADDR_PRIME + 8'd24, '0, CHECK_NONE);
      if (offset % 2 == 0) begin
        cfg_rst_n = 1;
        #(0.5 * real'(offset % 7));
        core_reset_end();
      end else begin
        core_reset_end();
        #(0.5 * real'(offset % 7));
        cfg_rst_n = 1;
      end
      reg_wait(number, data, aborted);
      entry_pending[6] = 0;
      reg_wait(follow, data, aborted);
      if (data !== 32'h0) fail($sformatf("PRIME[6] reads 0x%08h after both resets at offset %0d", data, offset));
    end

    // Traffic still correct after the sweeps
    wait_sweep_done();
    load_table(1);
    entries_random_large();
    stream_phase(64, 2, 3, 1, 2, 1);
  endtask

  task automatic test_random();
    int pairs;
    int slots;
    int digits;
    bit order;
    int rounds;
    int remaining;
    int entry;
    int unsigned q;
    bit rewrite_done;
    bit pause_done;
    bit clear_done;
    int action_at;
    longint round_start;
    bring_up(RESET_MIN_NS + real'(random_range(RNG_TEST, 0, 30)));
    load_table(1);
    value_cap = large_minimum;
    wait_sweep_done();
    rounds = 40;
    for (int round = 0; round < rounds; round++) begin
      stop_digits();
      if (cycle <= sweep_unknown_until) wait_sweep_done();
      random_geometry(pairs, slots, digits, order);
      if (verbose) note($sformatf("round %0d: %0d key pairs held, %0d queued, key_skip %0d", round, keys_total - beats_total, key_queue.size(), key_skip));
      geometry_write(pairs, slots, digits, order, 0);
      entries_random_large();
      random_knobs();
      last_flip_percent = random_chance(RNG_TEST, 15) ? 2 : 0;
      push_tiles(random_range(RNG_TEST, 1, 3));
      rewrite_done = !random_chance(RNG_TEST, 40);
      pause_done = !random_chance(RNG_TEST, 25);
      clear_done = !random_chance(RNG_TEST, 12);
      action_at = random_range(RNG_TEST, 1, tile_beats());
      round_start = beats_total;
      digit_hold = 0;
      while (digit_queue.size() != 0 || digit_presented) begin
        @(negedge clk);
        if (random_chance(RNG_TEST, 2) && reg_commands.size() == 0) begin
          entry = int'(random_below(RNG_TEST, 16));
          case (random_below(RNG_TEST, 3))
            0: void'(reg_issue(0, ADDR_ID, '0, CHECK_ID));
            1: void'(reg_issue(0, ADDR_GEOMETRY, '0, CHECK_GEOMETRY));
            default: void'(reg_issue(0, ADDR_PRIME + 8'(4 * entry), '0, CHECK_PRIME));
          endcase
        end
        if (beats_total - round_start >= action_at) begin
          if (!rewrite_done) begin
            rewrite_done = 1;
            entry = slot_entry[0];
            q = large_primes[random_below(RNG_TEST, large_primes.size())];
            void'(reg_issue(1, ADDR_PRIME + 8'(4 * entry), q, CHECK_NONE));
          end else if (!pause_done) begin
            pause_done = 1;
            stop_digits();
            if (walk_index != 0) geometry_write(pairs == 1 ? 2 : 1, 1, 1, 0, 1);
            digit_hold = 0;
          end else if (!clear_done) begin
            clear_done = 1;
            stop_digits();
            reg_write_word(ADDR_CONTROL, 32'h1);
            remaining = digit_queue.size();
            digit_queue.delete();
            key_skip = remaining;
            push_tiles((remaining + tile_beats() - 1) / tile_beats());
            digit_hold = 0;
          end
        end
      end
      wait_results_drained(60000, "random round");
      while (reg_commands.size() != 0 || master_state != 0) @(negedge clk);
      core_cycles(20);
      status_check(2, $sformatf("random round %0d", round));
      status_clear(4'b1111);
    end
    stream_defaults();
    check_counters("random");
  endtask

  // TEST PROCESSES

  // One process per test keeps each generated function to a size the C++ compiler handles quickly
  bit run_started = 0;
  bit run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "digit_major") begin
      test_digit_major();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "small_tiles") begin
      test_small_tiles();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "gaps") begin
      test_gaps();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "keys") begin
      test_keys();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "primes") begin
      test_primes();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "limits") begin
      test_limits();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "config") begin
      test_config();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_crossing") begin
      test_reset_crossing();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_finished = 1;
    end
  end

  // MAIN

  initial begin
    string plusarg_test;
    clk = 0;
    cfg_clk = 0;
    rst_n = 0;
    cfg_rst_n = 0;
    key_valid = 0;
    key_data = '0;
    digit_valid = 0;
    digit_data = '0;
    digit_prime = '0;
    digit_last = 0;
    result_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    for (int i = 0; i < 16; i++) begin
      entry_pending[i] = 0;
      entry_pending_q[i] = 0;
      entry_pending_epoch[i] = 0;
    end
    for (int s = 0; s < PAIRS; s++) slot_entry[s] = 0;
    model_core_reset();

    if ($value$plusargs("test=%s", plusarg_test)) test_name = plusarg_test;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    for (int i = 0; i < 4; i++) begin
      random_state[i] = 64'h9E37_79B9_7F4A_7C15 * longint'(4 * seed + i + 1);
      repeat (8) void'(next_random(i));
    end

    // The configuration clock runs within 0.5% of 4 ns at a phase that changes from run to run
    cfg_period_ns = 4.0 * (1.0 + 0.001 * real'(int'(random_below(RNG_TEST, 9)) - 4));
    cfg_phase_ns = 0.137 + 0.01 * real'(random_below(RNG_TEST, 380));
    $display("test %s seed %0d: clk %0.3f ns, cfg_clk %0.4f ns at %0.3f ns", test_name, seed, period_ns, cfg_period_ns, cfg_phase_ns);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(cfg_phase_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
      begin
        #(watchdog_ns);
        max_errors = 1;
        fail("watchdog expired");
      end
    join_none

    // Test inputs written by the reference model
    for (int i = 0; i < 64; i++) prime_file[i] = '0;
    $readmemh("tests/cases/primes.memh", prime_file);
    for (int i = 0; i < 64; i++) begin
      if (prime_file[i] != 0) begin
        if (!prime_acceptable(prime_file[i]) || prime_file[i] > Q_TOP) fail($sformatf("bad modulus 0x%08h in primes.memh", prime_file[i]));
        case_primes.push_back(prime_file[i]);
        if (prime_file[i] >= 32'h0400_0000) large_primes.push_back(prime_file[i]);
      end
    end
    if (case_primes.size() == 0 || large_primes.size() == 0) fail("tests/cases/primes.memh holds no usable primes");
    large_minimum = Q_TOP;
    foreach (large_primes[i]) if (large_primes[i] < large_minimum) large_minimum = large_primes[i];
    stream_defaults();

    case (test_name)
      "workload", "digit_major", "small_tiles", "gaps", "keys", "backpressure", "primes", "limits", "config", "resets",
      "reset_crossing", "random":
        run_started = 1;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait (run_finished);

    core_cycles(50);
    if (expected_results.size() != 0) fail($sformatf("%0d final beats without results at the end", expected_results.size()));

    // Idle slice at the end
    digit_hold = 1;
    key_hold = 1;
    core_cycles(IDLE_EDGES + 32);
    $display("%s: %0d beats, %0d results, %0d digit_ready checks (%0d cycles unchecked), largest latency %0d, %0d idle cycles",
             test_name, beats_total, results_total, ready_checks, unknown_checks, max_latency, idle_cycles);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d error(s)", error_count);
    $finish;
  end

endmodule
