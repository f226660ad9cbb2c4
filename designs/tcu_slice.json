{
  "top": "tcu_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tcu_slice_tb",
    "files": ["tb/common/*.sv", "tb/slice/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcu_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/tcu_slice.mk", "sdc": ["constraints/tcu_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
