{
  "top": "lfm",
  "files": [
    "rtl/lfm_clock_gate.sv",
    "rtl/lfm_sync.sv",
    "rtl/lfm_reset_sync.sv",
    "rtl/lfm_sram_512x32.sv",
    "rtl/lfm_sram_256x32.sv",
    "rtl/lfm_regs.sv",
    "rtl/lfm_cfg_sync.sv",
    "rtl/lfm_input.sv",
    "rtl/lfm_normalize.sv",
    "rtl/lfm_noise_pwl.sv",
    "rtl/lfm_flag.sv",
    "rtl/lfm_blend.sv",
    "rtl/lfm_interp.sv",
    "rtl/lfm_tile_stats.sv",
    "rtl/lfm_temporal.sv",
    "rtl/lfm_state_banks.sv",
    "rtl/lfm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "lfm_tb",
    "files": ["tb/lfm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=resize",
      "+test=motion",
      "+test=commit",
      "+test=pix_reset",
      "+test=ahb_reset",
      "+test=ahb",
      "+test=blanking",
      "+test=overrun_commit",
      "+test=late_size",
      "+test=reset_copy"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lfm_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sdc/lfm.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
