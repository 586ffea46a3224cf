{
  "top": "cgeq",
  "files": [
    "build/eco2/src/rtl/cgeq_pkg.sv",
    "build/eco2/src/rtl/cgeq.sv",
    "build/eco2/src/rtl/cgeq_clock_gate.sv",
    "build/eco2/src/rtl/cgeq_ingress.sv",
    "build/eco2/src/rtl/cgeq_lane.sv",
    "build/eco2/src/rtl/cgeq_matvec.sv",
    "build/eco2/src/rtl/cgeq_output.sv",
    "build/eco2/src/rtl/cgeq_prior.sv",
    "build/eco2/src/rtl/cgeq_reciprocal.sv",
    "build/eco2/src/rtl/cgeq_reset_tree.sv",
    "build/eco2/src/rtl/cgeq_scalar.sv",
    "build/eco2/src/rtl/cgeq_sequencer.sv",
    "build/eco2/src/rtl/cgeq_skid_buffer.sv",
    "build/eco2/src/rtl/cgeq_sram_128x64.sv",
    "build/eco2/src/rtl/cgeq_sram_256x128.sv",
    "build/eco2/src/rtl/cgeq_update_multiplier.sv"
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
      "build/eco2/src/tb/cgeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload +case_dir=build/eco2/src/tests/cases",
      "+test=halfload +case_dir=build/eco2/src/tests/cases",
      "+test=idle +case_dir=build/eco2/src/tests/cases",
      "+test=backpressure +seed=1 +case_dir=build/eco2/src/tests/cases",
      "+test=malformed +case_dir=build/eco2/src/tests/cases",
      "+test=limits +case_dir=build/eco2/src/tests/cases",
      "+test=sigma +case_dir=build/eco2/src/tests/cases",
      "+test=timeout +then=abort_race +case_dir=build/eco2/src/tests/cases",
      "+test=reset +seed=1 +case_dir=build/eco2/src/tests/cases",
      "+test=reset_offsets +then=abort_reset +case_dir=build/eco2/src/tests/cases",
      "+test=random_start +case=sigma +verilator+rand+reset+2 +verilator+seed+3 +case_dir=build/eco2/src/tests/cases",
      "+test=random_start +case=malformed +verilator+rand+reset+2 +verilator+seed+4 +case_dir=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/cgeq_model.py",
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
