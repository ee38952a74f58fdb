{
  "top": "gorai_dms",
  "files": [
    "rtl/dms_clock_gate.sv",
    "rtl/dms_sync.sv",
    "rtl/dms_reset_sync.sv",
    "rtl/dms_sram_256x64.sv",
    "rtl/dms_sram_256x128.sv",
    "rtl/dms_tile*.sv",
    "rtl/dms_front.sv",
    "rtl/dms_linebuf.sv",
    "rtl/dms_window.sv",
    "rtl/dms_seq.sv",
    "rtl/dms_weights.sv",
    "rtl/dms_collect.sv",
    "rtl/dms_regs.sv",
    "rtl/dms_passthru.sv",
    "rtl/gorai_dms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9469,
      "target_ns": 0.9469
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_gorai_dms",
    "files": [
      "tb/tb_gorai_dms.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=func",
      "+test=b2b +seed=2",
      "+test=edges +seed=3",
      "+test=sensor",
      "+test=regs +seed=4",
      "+test=cfg_reset +seed=6",
      "+test=resets +seed=7",
      "+test=network +seed=8",
      "+test=gain +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "dms_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gorai_dms/config.mk",
    "sdc": [
      "constraints/gorai_dms_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
