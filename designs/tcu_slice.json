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
      "+test=lru,parity_once +atag_flip_set=21 +atag_flip_read=6 +atag_flip_bit=4",
      "+test=invalidate,parity_once +refetch_way=0 +atag_flip_set=27 +atag_flip_read=6 +atag_flip_bit=13",
      "+test=clear +atag_flip_set=50 +atag_flip_read=3 +atag_flip_bit=4",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=parity_stuck +atag_flip_set=38 +atag_flip_read=1 +atag_flip_count=0 +atag_flip_bit=9",
      "+test=parity_fill +atag_flip_set=45 +atag_flip_read=10 +atag_flip_bit=21"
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
