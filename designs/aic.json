{
  "top": "aic",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "aic_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/aic_model.py",
  "macros": ["fakeram_256x128", "aic_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/aic/config.mk", "sdc": ["flow/constraints/aic_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
