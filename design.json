{
  "top": "sbr",
  "files": [
    "rtl/sbr_pkg.sv",
    "rtl/sbr_reset_sync.sv",
    "rtl/sbr_clock_gate.sv",
    "rtl/sbr_sram.sv",
    "rtl/sbr_row_buffer.sv",
    "rtl/sbr_sequencer.sv",
    "rtl/sbr_issue_settings.sv",
    "rtl/sbr_input.sv",
    "rtl/sbr_clip_detect.sv",
    "rtl/sbr_reconstruct.sv",
    "rtl/sbr_consistency.sv",
    "rtl/sbr_merge.sv",
    "rtl/sbr_lane.sv",
    "rtl/sbr_row_context.sv",
    "rtl/sbr_regs_pixel.sv",
    "rtl/sbr_regs.sv",
    "rtl/sbr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 9.09, "target_ns": 9.09},
    {"port": "cfg_clk", "period_ns": 18.18, "target_ns": 18.18}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sbr_tb",
    "files": ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "tb/sbr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bloom_edges",
      "+test=gaps",
      "+test=settings",
      "+test=commit",
      "+test=status",
      "+test=resets_pix",
      "+test=resets_cfg",
      "+test=motion",
      "+test=axi",
      "+test=random",
      "+test=random_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sbr_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/sbr_func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
