{
  "top": "pen_processor",
  "files": [
    "rtl/common/pen_pkg.sv",
    "rtl/common/*.sv",
    "rtl/channel_group/*.sv",
    "rtl/pen_processor/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.27, "target_ns": 7.27},
    {"port": "axi_aclk", "period_ns": 14.54, "target_ns": 14.54},
    {"port": "disp_clk", "period_ns": 13.33, "target_ns": 13.33}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_aresetn", "active": "low", "sync": false},
    {"port": "disp_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pen_tb",
    "files": ["model/pen_model_pkg.sv", "tb/pen_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pen_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "channel_group"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/pen_processor.mk", "sdc": ["constraints/pen_processor_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": 64},
  "lineage": {"kind": "own", "documents": []}
}
