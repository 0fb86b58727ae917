include = "signoff/pen_processor.limits.toml"
design = "designs/pen_processor.json"
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/pen_processor/synth/pen_processor.v"
odb = "build/pen_processor/final.odb"
gds = "build/pen_processor/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "channel_group"
lef = "build/channel_group/channel_group.lef"
gds = "build/channel_group/final.gds"
lib = { slow = "build/channel_group/channel_group_slow.lib", typical = "build/channel_group/channel_group_typ.lib", fast = "build/channel_group/channel_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pen_processor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pen_processor_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
