{
  "top": "mpe",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mpe_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": ["+test=workload", "+test=fullscale", "+test=long511", "+test=groups128", "+test=groups64",
                 "+test=errors", "+test=after_errors", "+test=compute_reset_sweep", "+test=ring_reset_sweep",
                 "+test=layer_reset", "+test=stalls +seed=1"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mpe_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "mpe_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/mpe/setup.tcl", "sdc": ["constraints/mpe.func.sdc"]},
  "goal": {"figure": "bench_edges_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
