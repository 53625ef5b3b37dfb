include = "signoff/ksip_eco3.limits.toml"
design = "eco/eco3/design.json"

[files]
synth = "build/eco3/flow/1_synth.v"
odb = "build/eco3/flow/6_final.odb"
gds = "build/eco3/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ksip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ksip_shift.sdc"]

# PORTS THE LOCKED LIMITS LEAVE OPEN
# Clocks and resets in both modes, scan in both modes, and the streams and the register port in
# the shift mode, where they keep their functional budgets.
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "digit_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The register request, the core acknowledge and the synchronized core reset each cross through a
# two-flop ksip_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_frontend.core_req", "u_regs.core_ack", "u_reset_sync.stages"]
reason = "register port request and acknowledge levels, and the core reset seen by the front end"

# Address, write data and read data are held stable while the request or acknowledge level that
# loads them crosses.
[[crossing]]
scheme = "qualified"
from = ["u_reg_frontend.core_write", "u_reg_frontend.core_addr", "u_reg_frontend.core_wdata", "u_regs.core_rdata"]
reason = "held for the whole four-phase access; the receiving side loads them only after the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into reset synchronizers: rst_n into nine clk flops for the core and two cfg_clk flops for the register front end, cfg_rst_n into two cfg_clk flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and takes both resets straight from the pins, which are held inactive while shifting"

# No register is wider than 28 bits, so writes ignore the top four data bits (doc/interface.rst,
# register map) and synthesis keeps no flop for them.
[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "every register is at most 28 bits wide and writes ignore bits 31 to 28 of reg_wdata"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched after global placement"

# HAND-OFF VIEWS
# The committed abstract and Liberty views equal those that make eco3-views builds from the final database
[[rebuilt]]
committed = "views/eco3/*.lef"
built = "build/eco3/flow/views/*.lef"

[[rebuilt]]
committed = "views/eco3/*.lib"
built = "build/eco3/flow/views/*.lib"

[power]
mode = "func"
workload = "test=workload"

# PIN PROBES
# The bench again, with monitors bound to the clock gates and to the SRAM and register-file macros.
# The design check holds the bench itself to the ports, so the pin checks are built on their own.
[[extra_bench]]
top = "ksip_tb"
files = ["build/eco3/src/tb/ksip_tb.sv", "build/eco3/src/tb/ksip_probes.sv"]
plusargs = ["+test=workload +seed=13", "+test=config +seed=14", "+test=resets +seed=15"]

# MUTANTS
[[mutants.keep]]
module = "fakeram_256x128"
reason = "simulation model of a kit macro, not part of the design"

[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "simulation model of a kit macro, not part of the design"


# FROZEN
# The ECO edits a copy of the release 1.4 final database. The new flops of both reset synchronizers
# join clock leaves between the two start flops of the core's synchronizer, which keep their places.
# The start cells of the replaced next-state logic are removed, each named below as the stage lists
# them (build/eco3/flow/reports/eco3_removed.txt). Fill comes out so that the new cells find free
# sites and goes in again around them; the check does not count fill. The two clock buffers of the
# key FIFO register files take their SLVT twins in place, as the clock driver stage lists them
# (build/eco3/flow/reports/eco3_drivers.txt).
[frozen]
start = "build/eco2/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_reset_sync.gen_delay.delay*", "u_pin_reset_sync.stages*",
  "macro_clock_buffer_0", "macro_clock_buffer_1",
  "_068900_", "_068901_", "_068902_", "_103195_", "_103196_", "_103197_", "_103198_", "_103374_",
  "_103375_", "_103647_", "_103648_", "_103649_", "_103650_", "_103651_", "_103652_", "_103653_",
  "_103654_", "_103743_", "_103745_", "_103746_", "_103747_", "_103748_", "_103749_", "_103751_",
  "_103752_", "_103753_", "_103754_", "_103755_", "hold5124", "hold5125", "hold5127", "hold5128",
  "hold5130", "hold5132", "hold5134", "hold5136", "hold5137"
]
reason = "the new synchronizer flops are the ECO's added clock sinks, the removed cells are the replaced next-state logic, and the two macro clock buffers change only their Vt, to bring their output slew within the clock-path limit"

# RELEASE 1.6 TARGETS, WHICH ARE RELEASE 1.5'S
# Cells and nets of the patch within 1.5 times the counts derived in doc/plan.rst (52 cells, 94
# nets), with at most 1,000 neighbouring nets routed again beside them
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 78

[[goal]]
figure = "nets_rerouted"
max = 1141

[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Release 1.4's workload power (signoff-19) and 0.05 mW for the new flops' clock pins
[[goal]]
figure = "power_mw"
max = 66.354
