// Key FIFO of one lane: a register file macro behind a three-entry prefetch register.
module ksip_key_fifo (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        push,           // key input register holds a pair
  input  logic [55:0] push_pair,
  output logic        room_if_idle,   // no key transfer now: key_ready may stay high
  output logic        room_if_taken,  // a key transfer now: key_ready may stay high
  input  logic        pop,            // a beat is at D0
  output logic [55:0] head_pair,      // pair for a beat accepted at the next edge
  output logic        has_one,        // prefetch entries after the next edge
  output logic        has_two
);

  localparam logic [8:0] CAPACITY = 9'd128;

  logic [7:0]  stored;          // pairs in the macro
  logic        stored_empty;
  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic        fetching;        // read data arrives at the next edge
  logic [1:0]  prefetched;      // valid prefetch entries
  logic [8:0]  held;            // pairs after the next edge, a transfer now aside

  logic        prefetch_room;
  logic        fetch;
  logic        bypass;
  logic        store;
  logic        fill;
  logic [1:0]  fill_slot;
  logic [55:0] fill_pair;
  logic [1:0]  prefetched_next;
  logic [55:0] read_data;

  logic [55:0] entry [3];

  // MACRO
  ksip_key_ram u_ram (
    .clk           (clk),
    .read_enable   (fetch),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (store),
    .write_address (write_address),
    .write_data    (push_pair)
  );

  // PREFETCH CONTROL
  // A fetch reserves its prefetch slot while the read is in flight. A pair
  // bypasses the macro only when nothing older is stored or in flight.
  assign stored_empty = (stored == 8'd0);
  assign prefetch_room = (({1'b0, prefetched} + {2'b0, fetching}) != 3'd3) | pop;
  assign fetch = ~stored_empty & prefetch_room;
  assign bypass = push & stored_empty & ~fetching & prefetch_room;
  assign store = push & ~bypass;

  assign fill = fetching | bypass;
  assign fill_slot = prefetched - {1'b0, pop};
  assign fill_pair = fetching ? read_data : push_pair;
  assign prefetched_next = fill_slot + {1'b0, fill};

  assign has_one = (prefetched_next != 2'd0);
  assign has_two = prefetched_next[1];
  assign head_pair = pop ? entry[1] : entry[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetched <= 2'd0;
      fetching <= 1'b0;
    end else begin
      prefetched <= prefetched_next;
      fetching <= fetch;
    end
  end

  // PREFETCH ENTRIES
  for (genvar index = 0; index < 3; index++) begin : gen_entry
    logic        filled;
    logic [55:0] shifted;
    logic [55:0] data;
    logic        entry_clk;

    assign filled = fill & (fill_slot == 2'(index));

    if (index == 2) begin : gen_tail
      assign shifted = fill_pair;
    end else begin : gen_body
      assign shifted = entry[index + 1];
    end

    ksip_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop | filled | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= filled ? fill_pair : shifted;
    end

    assign entry[index] = data;
  end

  // MACRO POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= 8'd0;
      write_address <= 7'd0;
      read_address <= 7'd0;
    end else begin
      stored <= stored + {7'd0, store} - {7'd0, fetch};
      write_address <= write_address + {6'd0, store};
      read_address <= read_address + {6'd0, fetch};
    end
  end

  // SPACE
  // Pairs in the input register, the macro, the fetch in flight and the
  // prefetch, less the pop at the next edge. Holding at most 128 in all
  // keeps a write off the word being read in the same cycle.
  assign held = {1'b0, stored} + {8'd0, fetching} + {7'd0, prefetched} + {8'd0, push} - {8'd0, pop};
  assign room_if_idle = (held < CAPACITY);
  assign room_if_taken = (held < CAPACITY - 9'd1);

endmodule
