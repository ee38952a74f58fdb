{
  "top": "dms_tile",
  "files": [
    "rtl/dms_clock_gate.sv",
    "rtl/dms_tile*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9469,
      "target_ns": 0.9469
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_gorai_dms",
    "instance": "dut.u_tile_0",
    "files": [
      "rtl/dms_sync.sv",
      "rtl/dms_reset_sync.sv",
      "rtl/dms_sram_256x64.sv",
      "rtl/dms_sram_256x128.sv",
      "rtl/dms_front.sv",
      "rtl/dms_linebuf.sv",
      "rtl/dms_window.sv",
      "rtl/dms_seq.sv",
      "rtl/dms_weights.sv",
      "rtl/dms_collect.sv",
      "rtl/dms_regs.sv",
      "rtl/dms_passthru.sv",
      "rtl/gorai_dms.sv",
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
      "+test=network +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dms_tile/config.mk",
    "sdc": [
      "constraints/dms_tile_func.sdc"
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
