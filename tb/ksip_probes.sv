package ksip_probe_pkg;

  int gate_probes = 0;
  int key_ram_probes = 0;
  bit [3:0] bank_probes = '0;

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

endpackage

// CLOCK GATES
// The gated clock of every clock gate stays low while the slice is idle.
module ksip_gate_probe (
  input wire GCLK
);

  initial ksip_probe_pkg::gate_probes++;

  always @(posedge GCLK) begin
    if (ksip_tb.slice_idle && ksip_tb.rst_n && ksip_tb.cfg_rst_n)
      ksip_tb.fail($sformatf("gated clock of %m pulsed while the slice is idle"));
  end

endmodule

// ACCUMULATOR BANKS
// Each bank's pins against the bank slots of the accepted beats: a read at t+3 unless the pair is
// forwarded, a write-back at t+6 of the sum or of zero after a final beat, and otherwise only sweep
// writes of zero.
module ksip_bank_probe (
  input wire         clk,
  input wire         ce_in,
  input wire         we_in,
  input wire [7:0]   addr_in,
  input wire [127:0] wd_in
);

  int component = -1;
  int parity = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (ksip_probe_pkg::path_has(path, "accumulator_k0")) component = 0;
    if (ksip_probe_pkg::path_has(path, "accumulator_k1")) component = 1;
    if (ksip_probe_pkg::path_has(path, "bank_even")) parity = 0;
    if (ksip_probe_pkg::path_has(path, "bank_odd")) parity = 1;
    if (component < 0 || parity < 0)
      ksip_tb.fail($sformatf("no accumulator bank found in the path %s", path));
    else
      ksip_probe_pkg::bank_probes[2 * component + parity] = 1;
  end

  // The pins settle in the cycle before the edge that captures them
  always @(negedge ksip_tb.clk) begin
    longint edge_now;
    int read_slot;
    int write_slot;
    string bank;
    edge_now = ksip_tb.cycle + 1;
    bank = $sformatf("bank %0d of component %0d", parity, component);
    read_slot = int'((edge_now - ksip_tb.BANK_READ_EDGE) % 8);
    write_slot = int'((edge_now - ksip_tb.BANK_WRITE_EDGE) % 8);
    if (component >= 0 && parity >= 0 && ksip_tb.rst_n && ksip_tb.cycle > ksip_tb.release_cycle + 2) begin
      if (ksip_tb.slot_cycle[read_slot] == edge_now - ksip_tb.BANK_READ_EDGE && ksip_tb.slot_reads[read_slot]
          && ksip_tb.slot_address[read_slot] % 2 == parity) begin
        if (ce_in !== 1'b1 || we_in !== 1'b0 || addr_in !== 8'(ksip_tb.slot_address[read_slot] / 2))
          ksip_tb.fail($sformatf("%s: ce %b we %b address %0d in the read slot of pair %0d", bank, ce_in, we_in,
                                 addr_in, ksip_tb.slot_address[read_slot]));
      end
      if (ksip_tb.slot_cycle[write_slot] == edge_now - ksip_tb.BANK_WRITE_EDGE
          && ksip_tb.slot_address[write_slot] % 2 == parity) begin
        if (ce_in !== 1'b1 || we_in !== 1'b1 || addr_in !== 8'(ksip_tb.slot_address[write_slot] / 2))
          ksip_tb.fail($sformatf("%s: ce %b we %b address %0d in the write-back slot of pair %0d", bank, ce_in, we_in,
                                 addr_in, ksip_tb.slot_address[write_slot]));
        else if (wd_in !== ksip_tb.slot_data[write_slot][component])
          ksip_tb.fail($sformatf("%s: write-back of pair %0d wrote 0x%032h, expected 0x%032h", bank,
                                 ksip_tb.slot_address[write_slot], wd_in, ksip_tb.slot_data[write_slot][component]));
      end else if (ce_in === 1'b1 && we_in !== 1'b0) begin
        if (!ksip_tb.clear_window && edge_now > ksip_tb.sweep_unknown_until)
          ksip_tb.fail($sformatf("%s: written at word %0d outside a write-back slot or sweep", bank, addr_in));
        else if (wd_in !== '0)
          ksip_tb.fail($sformatf("%s: sweep wrote 0x%032h", bank, wd_in));
      end
    end
  end

endmodule

// KEY FIFO MACROS
// Both ports of the register file are clocked by clk and capture at its rising edge.
module ksip_key_ram_probe (
  input wire rclk,
  input wire wclk
);

  initial ksip_probe_pkg::key_ram_probes++;

  always @(posedge rclk) begin
    if ($time != 0 && ksip_tb.clk !== 1'b1) ksip_tb.fail($sformatf("read clock of %m rose while clk is low"));
  end

  always @(posedge wclk) begin
    if ($time != 0 && ksip_tb.clk !== 1'b1) ksip_tb.fail($sformatf("write clock of %m rose while clk is low"));
  end

endmodule

// PROBE COUNT
module ksip_probe_count;

  initial begin
    #1;
    if (ksip_probe_pkg::bank_probes != 4'b1111 || ksip_probe_pkg::key_ram_probes != 2 || ksip_probe_pkg::gate_probes == 0)
      ksip_tb.fail($sformatf("probes missing: banks %b, key macros %0d, clock gates %0d", ksip_probe_pkg::bank_probes,
                             ksip_probe_pkg::key_ram_probes, ksip_probe_pkg::gate_probes));
  end

endmodule

bind ksip ksip_probe_count u_probe_count ();
bind ICGx2_ASAP7_75t_L ksip_gate_probe u_probe (.GCLK(GCLK));
bind fakeram_256x128 ksip_bank_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in), .wd_in(wd_in));
bind fakeregfile_128x64 ksip_key_ram_probe u_probe (.rclk(rclk), .wclk(wclk));
