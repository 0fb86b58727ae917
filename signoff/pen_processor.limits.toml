kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 14.54
uncertainty_ns = [0.05, 0.44]

[[timing.clock]]
name = "disp_clk"
modes = ["func"]
period_ns = 13.33
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "afe*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "disp_pixel_in*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "disp_pixel_out*"
modes = ["func"]
output_ns = [0.0, 7.3]

[[timing.port]]
name = "disp_vsync"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "disp_hsync"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "disp_de"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 64

[[goal]]
figure = "die_area_um2"
max = 5320000
