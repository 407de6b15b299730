{
  "top": "quagga_tdc",
  "files": [
    "rtl/quagga_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/coarse_counter.sv",
    "rtl/channel_capture.sv",
    "rtl/pairing_unit.sv",
    "rtl/l1_buffer.sv",
    "rtl/matcher.sv",
    "rtl/trigger_unit.sv",
    "rtl/packer.sv",
    "rtl/derandomizer.sv",
    "rtl/readout.sv",
    "rtl/apb_regs.sv",
    "rtl/quagga_tdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.3167, "target_ns": 8.3167},
    {"port": "clk_bx", "period_ns": 24.9501, "target_ns": 24.9501},
    {"port": "clk_ro", "period_ns": 12.475, "target_ns": 12.475},
    {"port": "pclk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ro_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "quagga_tdc_tb",
    "files": ["tb/quagga_tdc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=triggerless",
      "+test=reset_core_apb",
      "+test=reset_ro",
      "+test=reset_sweep",
      "+test=reset_release",
      "+test=orbit",
      "+test=overlap",
      "+test=gap_overflow",
      "+test=ringing",
      "+test=rate",
      "+test=review_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/quagga_tdc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
