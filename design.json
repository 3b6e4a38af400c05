{
  "top": "sorapiss_ilf",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.7407, "target_ns": 0.7407},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false},
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sorapiss_ilf_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/spec.rst",
  "model": "model/ilf_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
