{
  "top": "ksip",
  "files": [
    "models/fakeram_256x128.v",
    "models/fakeregfile_128x64.v",
    "build/eco3/src/rtl/ksip_clock_gate.sv",
    "build/eco3/src/rtl/ksip_sync.sv",
    "build/eco3/src/rtl/ksip_reset_sync.sv",
    "build/eco3/src/rtl/ksip_multiplier.sv",
    "build/eco3/src/rtl/ksip_lane.sv",
    "build/eco3/src/rtl/ksip_bank_ram.sv",
    "build/eco3/src/rtl/ksip_accumulator.sv",
    "build/eco3/src/rtl/ksip_barrett.sv",
    "build/eco3/src/rtl/ksip_reducer.sv",
    "build/eco3/src/rtl/ksip_result_queue.sv",
    "build/eco3/src/rtl/ksip_datapath.sv",
    "build/eco3/src/rtl/ksip_prime_divider.sv",
    "build/eco3/src/rtl/ksip_prime_table.sv",
    "build/eco3/src/rtl/ksip_key_ram.sv",
    "build/eco3/src/rtl/ksip_key_fifo.sv",
    "build/eco3/src/rtl/ksip_sequencer.sv",
    "build/eco3/src/rtl/ksip_regs.sv",
    "build/eco3/src/rtl/ksip_reg_frontend.sv",
    "build/eco3/src/rtl/ksip.sv"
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
      "build/eco3/src/tb/ksip_tb.sv"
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
      "+test=config +seed=9 +next_test=clear_last_edge +next_seed=17",
      "+test=resets +seed=10 +next_test=reset_ack_race +next_seed=16",
      "+test=reset_crossing +seed=11",
      "+test=random +seed=12"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/ksip_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco3/src/flow/config.mk",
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
