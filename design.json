{
  "top": "nel",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "nel_tb", "files": ["tb/nel_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/nel_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/nel/config.mk", "sdc": ["flow/nel/nel_func.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
