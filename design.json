{
  "top": "bachata_ifu",
  "files": [
    "rtl/ifu_sync.sv",
    "rtl/ifu_reset_sync.sv",
    "rtl/ifu_clock_gate.sv",
    "rtl/ifu_sram_tag.sv",
    "rtl/ifu_sram_data.sv",
    "rtl/ifu_bank_arbiter.sv",
    "rtl/ifu_ftq.sv",
    "rtl/ifu_fetch_pipe.sv",
    "rtl/ifu_data_array.sv",
    "rtl/ifu_miss_unit.sv",
    "rtl/ifu_delivery_buffer.sv",
    "rtl/ifu_redirect.sv",
    "rtl/ifu_apb_regs.sv",
    "rtl/bachata_ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bachata_ifu_tb",
    "files": ["model/ifu_ref_model.sv", "tb/bachata_ifu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=conflicts", "+test=misses",
                 "+test=redirects", "+test=backpressure", "+test=core_reset",
                 "+test=apb_reset", "+test=apb", "+test=parity", "+test=seq_wrap",
                 "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ifu_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "KunMingHu V3 front-end design slides",
    "Multiple-block ahead branch predictors, notes",
    "Two-level bulk preload branch prediction, notes"]}
}
