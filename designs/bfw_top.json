{
  "top": "bfw_top",
  "files": ["rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bfw_top_tb",
    "files": ["tb/bfw_bench_pkg.sv", "tb/bfw_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=single_carrier", "+test=idle", "+test=stalls", "+test=reset_core", "+test=reset_ring",
                 "+test=ring_mbist +sram_fault=6", "+test=sbus", "+test=close_slot0", "+test=saturate", "+test=partial_slots", "+test=control"]
  },
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": ["fakeram_256x128", "bfw_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/bfw_top.tcl", "sdc": ["constraints/bfw_top.sdc"]},
  "goal": {"figure": "engine_rotator_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Sorted Jacobi EVD with virtual rewiring, sections 5.1 to 5.5"]}
}
