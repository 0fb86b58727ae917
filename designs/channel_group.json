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
      "+test=workload +seed=1 +axi_delay_ps=300 +disp_phase_ps=1700",
      "+test=registers +seed=2 +axi_delay_ps=0 +disp_phase_ps=900",
      "+test=accumulate,interpolation +seed=3 +axi_delay_ps=600 +disp_phase_ps=4100",
      "+test=overrun,timeout_boundary +seed=4 +axi_delay_ps=150 +disp_phase_ps=6300",
      "+test=skip +seed=5 +axi_delay_ps=450 +disp_phase_ps=2500",
      "+test=backpressure +seed=6 +axi_delay_ps=50 +disp_phase_ps=11000",
      "+test=strobes +seed=7 +axi_delay_ps=550 +disp_phase_ps=3300",
      "+test=reset_traffic +seed=8 +axi_delay_ps=0 +disp_phase_ps=7700",
      "+test=reset_entry,reset_minimum +seed=9 +axi_delay_ps=250 +disp_phase_ps=5200",
      "+test=reset_axi,reset_pending +seed=10 +axi_delay_ps=600 +disp_phase_ps=100",
      "+test=display,reset_strobes +seed=11 +axi_delay_ps=350 +disp_phase_ps=8800",
      "+test=packets +seed=12 +axi_delay_ps=200 +disp_phase_ps=12000"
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