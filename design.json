{
  "top": "rosefish_cre",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_sync.sv",
    "rtl/cre_reset_sync.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_256x128.sv",
    "rtl/cre_convert.sv",
    "rtl/cre_normalize.sv",
    "rtl/cre_lane_adder.sv",
    "rtl/cre_resolve.sv",
    "rtl/cre_slice.sv",
    "rtl/cre_flags.sv",
    "rtl/cre_arbiter.sv",
    "rtl/cre_ingress.sv",
    "rtl/cre_egress.sv",
    "rtl/cre_ring_node.sv",
    "rtl/rosefish_cre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cre_tb",
    "files": ["tb/fakeram_256x128_pkg.sv", "tb/fakeram_256x128.sv", "tb/cre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=peer",
      "+test=specials",
      "+test=sweep",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=hazards",
      "+test=random +seed=7",
      "+test=ring_reset_copy,drain_rate,junction,fragments"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cre_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_seq_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["doc/spec.rst", "doc/interface.rst"]}
}
