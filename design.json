{
  "top": "cgeq",
  "files": [
    "rtl/cgeq_pkg.sv",
    "rtl/cgeq.sv",
    "rtl/cgeq_clock_gate.sv",
    "rtl/cgeq_ingress.sv",
    "rtl/cgeq_lane.sv",
    "rtl/cgeq_matvec.sv",
    "rtl/cgeq_output.sv",
    "rtl/cgeq_prior.sv",
    "rtl/cgeq_reciprocal.sv",
    "rtl/cgeq_reset_tree.sv",
    "rtl/cgeq_scalar.sv",
    "rtl/cgeq_sequencer.sv",
    "rtl/cgeq_skid_buffer.sv",
    "rtl/cgeq_sram_128x64.sv",
    "rtl/cgeq_sram_256x128.sv",
    "rtl/cgeq_update_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgeq_tb",
    "files": [
      "tb/cgeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=halfload",
      "+test=idle",
      "+test=backpressure +seed=1",
      "+test=malformed",
      "+test=limits",
      "+test=sigma",
      "+test=timeout +then=abort_race",
      "+test=reset +seed=1",
      "+test=reset_offsets +then=abort_reset",
      "+test=random_start +case=sigma +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random_start +case=malformed +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cgeq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
