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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

# Crossings
# In shift the reset synchronizers are bypassed by test_mode, so the reset
# ports reach the flops directly and no crossing scheme applies.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "axi_aresetn", "disp_rst_n"]
reason = "test_mode bypasses the reset synchronizers in scan shift, where the resets are held static"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_control.u_core_sync.stage1", "u_reset_control.u_output_reset_sync.stage1", "u_reset_control.u_output_reset_sync.stage2"]
reason = "the core reset is sampled by a two-flop synchronizer and then delayed on clk, and a reset synchronizer clears the output enable at once"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_aresetn"]
to = ["u_reset_control.u_axi_sync.stage1", "u_reset_control.u_axi_reset_sync.stage1", "u_reset_control.u_axi_reset_sync.stage2"]
reason = "the AXI reset enters through a reset synchronizer for the front end and a two-flop copy for the request flops"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["disp_rst_n"]
to = ["u_disp_reset_sync.stage1", "u_disp_reset_sync.stage2", "u_disp_sync.stage1"]
reason = "the display reset enters through a reset synchronizer on disp_clk for the pixel pipeline and the heartbeat, and a two-flop copy for the strobe capture's flops that steer its word"

[[crossing]]
scheme = "synchroniser"
from = ["u_strobe_capture.heartbeat", "u_strobe_capture.word_toggle"]
reason = "the display heartbeat and the strobe word's toggle cross into clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_strobe_capture.word"]
to = ["u_strobe_receiver.de_word", "u_strobe_receiver.hsync_word", "u_strobe_receiver.vsync_word"]
reason = "the strobe word is held three display cycles after each toggle and taken only in the cycle after the synchronized toggle changes"
