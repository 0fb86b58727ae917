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
