{
  "top": "saumur_vbr",
  "files": [
    "rtl/vbr_pkg.sv",
    "rtl/vbr_sync.sv",
    "rtl/vbr_clock_gate.sv",
    "rtl/vbr_sram_64x256.sv",
    "rtl/vbr_sram_256x64.sv",
    "rtl/vbr_ingest.sv",
    "rtl/vbr_base.sv",
    "rtl/vbr_ordinal.sv",
    "rtl/vbr_lane.sv",
    "rtl/vbr_expand.sv",
    "rtl/vbr_gather.sv",
    "rtl/vbr_shade.sv",
    "rtl/vbr_regs.sv",
    "rtl/vbr_bist.sv",
    "rtl/saumur_vbr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "saumur_vbr_tb",
    "files": ["tb/vbr_macro_count_pkg.sv", "tb/saumur_vbr_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=partial", "+test=idle", "+test=stall", "+test=random",
                 "+test=errors", "+test=resets", "+test=apb", "+test=bist",
                 "+test=long", "+test=reset_sweep", "+test=collide"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vbr_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
