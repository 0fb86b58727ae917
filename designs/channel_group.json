{
  "top": "channel_group",
  "files": [
    "rtl/common/pen_pkg.sv",
    "rtl/common/*.sv",
    "rtl/channel_group/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.27,
      "target_ns": 7.27
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pen_tb",
    "files": [
      "rtl/pen_processor/*.sv",
      "model/pen_model_pkg.sv",
      "tb/pen_tb_pkg.sv",
      "tb/pen_afe.sv",
      "tb/pen_axi_master.sv",
      "tb/pen_display.sv",
      "tb/pen_report_monitor.sv",
      "tb/pen_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/pen_packets.hex"
    ],
    "seconds": 10,
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=workload +seed=1 +axi_delay_ps=300 +disp_phase_ps=1700"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pen_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/channel_group.mk",
    "sdc": [
      "constraints/channel_group_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}