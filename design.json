{
  "top": "sorapiss_ilf",
  "files": [
    "rtl/ilf_alf_fixed.sv",
    "rtl/ilf_axi_slice.sv",
    "rtl/ilf_clock_gate.sv",
    "rtl/ilf_sram_256x128.sv",
    "rtl/ilf_back_banks.sv",
    "rtl/ilf_ccalf_taps.sv",
    "rtl/ilf_ccalf.sv",
    "rtl/ilf_chroma_lane.sv",
    "rtl/ilf_back_chroma.sv",
    "rtl/ilf_classifier_column.sv",
    "rtl/ilf_back_column.sv",
    "rtl/ilf_classifier.sv",
    "rtl/ilf_luma_lane.sv",
    "rtl/ilf_back_luma.sv",
    "rtl/ilf_back_out.sv",
    "rtl/ilf_coef_store.sv",
    "rtl/ilf_sao_sample.sv",
    "rtl/ilf_sao.sv",
    "rtl/ilf_back.sv",
    "rtl/ilf_sram_256x64.sv",
    "rtl/ilf_band_store.sv",
    "rtl/ilf_sync.sv",
    "rtl/ilf_core_regs.sv",
    "rtl/ilf_egress.sv",
    "rtl/ilf_ingress.sv",
    "rtl/ilf_reg_block.sv",
    "rtl/ilf_reset_sync.sv",
    "rtl/ilf_scheduler.sv",
    "rtl/sorapiss_ilf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorapiss_ilf_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/ilf_link_bfm.sv",
      "tb/ilf_axi_bfm.sv",
      "tb/sorapiss_ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=corners +seed=2",
      "+test=horiz +seed=3 +latency_limit=57",
      "+test=aps +seed=4",
      "+test=backpressure +seed=3",
      "+test=skew +seed=6",
      "+test=twopics +seed=7",
      "+test=rst_core +seed=8",
      "+test=rst_reg +seed=9",
      "+test=rst_min +seed=10",
      "+test=regs +seed=11",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ilf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
