{
  "top": "sbr",
  "files": [
    "build/sbr_reva1/src/rtl/sbr_pkg.sv",
    "build/sbr_reva1/src/rtl/sbr_reset_sync.sv",
    "build/sbr_reva1/src/rtl/sbr_clock_gate.sv",
    "build/sbr_reva1/src/rtl/sbr_sram.sv",
    "build/sbr_reva1/src/rtl/sbr_row_buffer.sv",
    "build/sbr_reva1/src/rtl/sbr_sequencer.sv",
    "build/sbr_reva1/src/rtl/sbr_issue_settings.sv",
    "build/sbr_reva1/src/rtl/sbr_input.sv",
    "build/sbr_reva1/src/rtl/sbr_clip_detect.sv",
    "build/sbr_reva1/src/rtl/sbr_reconstruct.sv",
    "build/sbr_reva1/src/rtl/sbr_consistency.sv",
    "build/sbr_reva1/src/rtl/sbr_merge.sv",
    "build/sbr_reva1/src/rtl/sbr_lane.sv",
    "build/sbr_reva1/src/rtl/sbr_row_context.sv",
    "build/sbr_reva1/src/rtl/sbr_regs_pixel.sv",
    "build/sbr_reva1/src/rtl/sbr_regs.sv",
    "build/sbr_reva1/src/rtl/sbr.sv"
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
    "files": ["build/sbr_reva1/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v", "build/sbr_reva1/src/tb/sbr_tb.sv"],
    "inc": [],
    "data": ["build/sbr_reva1/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/sbr_reva1/src/tests/cases",
      "+test=bloom_edges +cases=build/sbr_reva1/src/tests/cases",
      "+test=gaps +cases=build/sbr_reva1/src/tests/cases",
      "+test=settings +cases=build/sbr_reva1/src/tests/cases",
      "+test=commit +cases=build/sbr_reva1/src/tests/cases",
      "+test=status +cases=build/sbr_reva1/src/tests/cases",
      "+test=resets_pix +cases=build/sbr_reva1/src/tests/cases",
      "+test=resets_cfg +cases=build/sbr_reva1/src/tests/cases",
      "+test=motion +cases=build/sbr_reva1/src/tests/cases",
      "+test=axi +cases=build/sbr_reva1/src/tests/cases",
      "+test=random +cases=build/sbr_reva1/src/tests/cases",
      "+test=random_resets +cases=build/sbr_reva1/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/sbr_reva1/src/model/sbr_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/sbr_func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": 256},
  "lineage": {"kind": "own", "documents": []}
}
