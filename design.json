{
  "top": "ksip",
  "files": [
    "models/fakeram_256x128.v",
    "models/fakeregfile_128x64.v",
    "rtl/ksip_clock_gate.sv",
    "rtl/ksip_sync.sv",
    "rtl/ksip_reset_sync.sv",
    "rtl/ksip_multiplier.sv",
    "rtl/ksip_lane.sv",
    "rtl/ksip_bank_ram.sv",
    "rtl/ksip_accumulator.sv",
    "rtl/ksip_barrett.sv",
    "rtl/ksip_reducer.sv",
    "rtl/ksip_result_queue.sv",
    "rtl/ksip_datapath.sv",
    "rtl/ksip_prime_divider.sv",
    "rtl/ksip_prime_table.sv",
    "rtl/ksip_key_ram.sv",
    "rtl/ksip_key_fifo.sv",
    "rtl/ksip_sequencer.sv",
    "rtl/ksip_regs.sv",
    "rtl/ksip_reg_frontend.sv",
    "rtl/ksip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ksip_tb",
    "files": [
      "tb/ksip_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=digit_major +seed=2",
      "+test=small_tiles +seed=3",
      "+test=gaps +seed=4",
      "+test=keys +seed=5",
      "+test=backpressure +seed=6",
      "+test=primes +seed=7",
      "+test=limits +seed=8",
      "+test=config +seed=9",
      "+test=resets +seed=10",
      "+test=reset_crossing +seed=11",
      "+test=random +seed=12"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ksip_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ksip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
