{
  "top": "hagfish_home",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk_home", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_home_n", "active": "low", "sync": false},
  "bench": {
    "top": "hagfish_home_tb",
    "files": ["tb/home_ref_model.sv", "tb/home_cluster_model.sv", "tb/hagfish_home_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency,starve,evict_stream,search_again",
      "+test=same_line",
      "+test=evict_race",
      "+test=ecc",
      "+test=credits,order,slow_drain",
      "+test=timeout,stray",
      "+test=config",
      "+test=reset",
      "+test=ownership,handover",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/home_ref_model.sv",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hagfish_home.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["The Dynamic Granularity Memory System, section Unified data/ECC layout"]}
}
