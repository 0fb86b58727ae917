# pen_processor, scan shift mode

# Clocks
# The tester runs all three clock ports at 25 MHz from one edge. axi_aclk keeps
# its 0 to 0.6 ns lag behind clk and stays timed with it.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axi_aclk -period 40.0 [get_ports axi_aclk]
set_clock_latency -source -early 0.0 [get_clocks axi_aclk]
set_clock_latency -source -late 0.6 [get_clocks axi_aclk]
create_clock -name disp_clk -period 40.0 [get_ports disp_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# test_mode stays high, which bypasses the reset synchronizers. scan_en is left
# to the tester, so the shift paths (scan_en high, clock gates open) and the
# capture paths (scan_en low) are both timed at the tester's period, along with
# scan_en itself.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Tester timing
# The tester drives and strobes every data port 10 ns (a quarter period) from
# the clock of the logic behind it, scan ports included.
set core [at_mean_arrival clk]
set core_inputs [get_ports {afe?_sample* afe?_channel* afe?_frame afe?_valid rpt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {afe?_ctrl_* rpt_data* rpt_last rpt_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set axi [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready scan_in[4]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid scan_out[4]}]
set_input_delay {*}$axi -max 10.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 10.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

set display [at_mean_arrival disp_clk]
set display_inputs [get_ports {disp_pixel_in* disp_vsync disp_hsync disp_de scan_in[5]}]
set display_outputs [get_ports {disp_pixel_out* scan_out[5]}]
set_input_delay {*}$display -max 10.0 $display_inputs
set_input_delay {*}$display -min 0.0 $display_inputs
set_output_delay {*}$display -max 10.0 $display_outputs
set_output_delay {*}$display -min 0.0 $display_outputs

# Scan enable
# scan_en reaches scan flops and clock gates on all three clocks, but we time it
# from clk alone, which clocks the partitions and most of the core. The tester
# pulses the three clocks from one edge, so the axi_aclk and disp_clk loads are
# timed from that edge to their own next one. A second or third clock by
# -add_delay would only repeat these paths.
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Display to core crossings
# The functional crossings stay in place while shifting. We bound them by one
# receiving period and leave hold to the synchronizers, as in functional mode.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks disp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks disp_clk] -to [get_clocks clk]

# Reset ports
# With test_mode high the reset ports reach the flops directly. The tester moves
# them only between shifts, so we bound them by one shift period and drop hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn disp_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_aresetn disp_rst_n}]
