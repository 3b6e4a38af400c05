{
  "top": "sorapiss_ilf",
  "files": [
    "build/eco/rev2/rtl/ilf_alf_fixed.sv",
    "build/eco/rev2/rtl/ilf_axi_slice.sv",
    "build/eco/rev2/rtl/ilf_clock_gate.sv",
    "build/eco/rev2/rtl/ilf_sram_256x128.sv",
    "build/eco/rev2/rtl/ilf_back_banks.sv",
    "build/eco/rev2/rtl/ilf_ccalf_taps.sv",
    "build/eco/rev2/rtl/ilf_ccalf.sv",
    "build/eco/rev2/rtl/ilf_chroma_lane.sv",
    "build/eco/rev2/rtl/ilf_back_chroma.sv",
    "build/eco/rev2/rtl/ilf_classifier_column.sv",
    "build/eco/rev2/rtl/ilf_back_column.sv",
    "build/eco/rev2/rtl/ilf_classifier.sv",
    "build/eco/rev2/rtl/ilf_luma_lane.sv",
    "build/eco/rev2/rtl/ilf_back_luma.sv",
    "build/eco/rev2/rtl/ilf_back_out.sv",
    "build/eco/rev2/rtl/ilf_coef_store.sv",
    "build/eco/rev2/rtl/ilf_sao_sample.sv",
    "build/eco/rev2/rtl/ilf_sao.sv",
    "build/eco/rev2/rtl/ilf_back.sv",
    "build/eco/rev2/rtl/ilf_sram_256x64.sv",
    "build/eco/rev2/rtl/ilf_band_store.sv",
    "build/eco/rev2/rtl/ilf_sync.sv",
    "build/eco/rev2/rtl/ilf_core_regs.sv",
    "build/eco/rev2/rtl/ilf_egress.sv",
    "build/eco/rev2/rtl/ilf_ingress.sv",
    "build/eco/rev2/rtl/ilf_reg_block.sv",
    "build/eco/rev2/rtl/ilf_reset_sync.sv",
    "build/eco/rev2/rtl/ilf_scheduler.sv",
    "build/eco/rev2/rtl/sorapiss_ilf.sv"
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
      "build/eco/rev2/tb/models/fakeram_256x128.v",
      "build/eco/rev2/tb/models/fakeram_256x64.v",
      "build/eco/rev2/tb/ilf_link_bfm.sv",
      "build/eco/rev2/tb/ilf_axi_bfm.sv",
      "build/eco/rev2/tb/sorapiss_ilf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=corners +case=twopics_back +seed=2 +alf_gate=set",
      "+test=horiz +seed=3",
      "+test=aps +seed=4",
      "+test=backpressure +seed=3",
      "+test=skew +seed=6 +max_cycles=400000",
      "+test=twopics +seed=7 +alf_gate=switch",
      "+test=rst_core +seed=8 +alf_gate=set",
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
