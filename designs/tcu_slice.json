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
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=full",
      "+test=race",
      "+test=lru",
      "+test=invalidate",
      "+test=clear +atag_flip_set=50 +atag_flip_read=3 +atag_flip_bit=4",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tcu_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/tcu_slice.mk", "sdc": ["constraints/tcu_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
