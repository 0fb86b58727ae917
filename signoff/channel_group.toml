include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

[files]
synth = "build/channel_group/synth/channel_group.v"
odb = "build/channel_group/final.odb"
gds = "build/channel_group/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/channel_group_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_group_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets of the partition, derived from the top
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

[[timing.port]]
name = "afe_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# The partition is tested where it stands, in the top's bench
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
