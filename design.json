{
  "top": "peebles_ecc",
  "files": [
    "rtl/peebles_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/ecc_input.sv",
    "rtl/rs_decoder.sv",
    "rtl/reorder_bank.sv",
    "rtl/return_xbar.sv",
    "rtl/scrub_unit.sv",
    "rtl/reg_ring.sv",
    "rtl/peebles_ecc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "peebles_ecc_tb",
    "files": ["tb/peebles_ecc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/rs_vectors.memh"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors",
      "+test=backpressure",
      "+test=snoop_sweep",
      "+test=same_address",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=latency",
      "+test=ring",
      "+test=hazard_full"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/peebles_ecc.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/peebles_ecc_func.sdc", "constraints/peebles_ecc_shift.sdc"]},
  "goal": {"figure": "bench_return_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
