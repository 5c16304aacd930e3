{
  "top": "winchcombe",
  "files": [
    "rtl/accum_ctrl.sv",
    "rtl/accum_lane.sv",
    "rtl/bank_array.sv",
    "rtl/ce_ingress.sv",
    "rtl/cfg_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/qf_engine.sv",
    "rtl/report_tx.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/select_unit.sv",
    "rtl/seq_ctrl.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/winchcombe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "winchcombe_tb",
    "files": [
      "tb/winchcombe_tb.sv",
      "models/fakeregfile_128x64.v",
      "tb/models/icg_model.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=layout82 +seed=1",
      "+test=layout161 +seed=1",
      "+test=exponents +seed=1",
      "+test=partners +seed=1",
      "+test=gap +seed=1",
      "+test=backpressure +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_ring +seed=1",
      "+test=ring +seed=1",
      "+test=malformed +seed=1",
      "+test=empty +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/winchcombe_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
