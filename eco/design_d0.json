{
  "top": "bachata_ifu",
  "files": [
    "build/d0/src/rtl/ifu_sync.sv",
    "build/d0/src/rtl/ifu_reset_sync.sv",
    "build/d0/src/rtl/ifu_clock_gate.sv",
    "build/d0/src/rtl/ifu_sram_tag.sv",
    "build/d0/src/rtl/ifu_sram_data.sv",
    "build/d0/src/rtl/ifu_bank_arbiter.sv",
    "build/d0/src/rtl/ifu_ftq.sv",
    "build/d0/src/rtl/ifu_fetch_pipe.sv",
    "build/d0/src/rtl/ifu_data_array.sv",
    "build/d0/src/rtl/ifu_miss_unit.sv",
    "build/d0/src/rtl/ifu_delivery_buffer.sv",
    "build/d0/src/rtl/ifu_redirect.sv",
    "build/d0/src/rtl/ifu_apb_regs.sv",
    "build/d0/src/rtl/bachata_ifu.sv"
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
    "files": ["build/d0/src/model/ifu_ref_model.sv", "build/d0/src/tb/bachata_ifu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=conflicts +arbitration=0", "+test=misses",
                 "+test=redirects", "+test=backpressure", "+test=core_reset +arbitration=0",
                 "+test=apb_reset +arbitration=1", "+test=apb", "+test=parity",
                 "+test=random +seed=1 +arbitration=2", "+test=arbitration",
                 "+test=arbitration_bits"]
  },
  "spec": "doc/interface.rst",
  "model": "build/d0/src/model/ifu_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "KunMingHu V3 front-end design slides",
    "Multiple-block ahead branch predictors, notes",
    "Two-level bulk preload branch prediction, notes"]}
}
