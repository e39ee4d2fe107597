{
  "top": "royan_crf",
  "files": [
    "rtl/crf_pkg.sv",
    "rtl/crf_reset.sv",
    "rtl/crf_clock_gate.sv",
    "rtl/crf_sram_64x256.sv",
    "rtl/crf_sram_256x64.sv",
    "rtl/crf_config.sv",
    "rtl/crf_input.sv",
    "rtl/crf_dispatch.sv",
    "rtl/crf_lane.sv",
    "rtl/crf_staging.sv",
    "rtl/crf_dequant.sv",
    "rtl/crf_idct_row.sv",
    "rtl/crf_idct_col.sv",
    "rtl/crf_cfl.sv",
    "rtl/crf_raster.sv",
    "rtl/crf_output.sv",
    "rtl/royan_crf.sv"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "royan_crf_tb",
    "files": ["tb/royan_crf_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=widths",
      "+test=config",
      "+test=backpressure",
      "+test=gaps",
      "+test=framing",
      "+test=overrun",
      "+test=coeffs",
      "+test=reset",
      "+test=random",
      "+test=narrow",
      "+test=withdraw"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/crf_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["On Secondary Transforms for Scalable Video Coding"]}
}
