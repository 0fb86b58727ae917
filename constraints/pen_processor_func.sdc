# pen_processor, functional mode

# Core clock
create_clock -name clk -period 7.27 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock
# axi_aclk is clk divided by two outside the block, so it gets its own port clock
# with aligned rising edges and is timed together with clk. The divider makes its
# edge arrive 0 to 0.6 ns after the matching clk edge, which the source latency
# covers at both ends.
create_clock -name axi_aclk -period 14.54 [get_ports axi_aclk]
set_clock_latency -source -early 0.0 [get_clocks axi_aclk]
set_clock_latency -source -late 0.6 [get_clocks axi_aclk]
set_clock_uncertainty -setup 0.44 [get_clocks axi_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_aclk]

# Display clock
create_clock -name disp_clk -period 13.33 [get_ports disp_clk]
set_clock_uncertainty -setup 0.40 [get_clocks disp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks disp_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Functional use holds both test pins low, which closes the scan paths and puts
# the reset synchronizers back in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# AFE ports
set core [at_mean_arrival clk]
set afe_inputs [get_ports {afe?_sample* afe?_channel* afe?_frame afe?_valid}]
set_input_delay {*}$core -max 3.3 $afe_inputs
set_input_delay {*}$core -min 0.0 $afe_inputs
set_output_delay {*}$core -max 3.3 [get_ports afe?_ctrl_*]
set_output_delay {*}$core -min 0.0 [get_ports afe?_ctrl_*]

# Report stream
set_input_delay {*}$core -max 3.6 [get_ports rpt_ready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core -max 3.6 [get_ports {rpt_data* rpt_last rpt_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_data* rpt_last rpt_valid}]

# AXI4-Lite slave
set axi [at_mean_arrival axi_aclk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi -max 7.3 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.3 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Display bus and strobes
set display [at_mean_arrival disp_clk]
set display_inputs [get_ports {disp_pixel_in* disp_vsync disp_hsync disp_de}]
set_input_delay {*}$display -max 6.0 $display_inputs
set_input_delay {*}$display -min 0.0 $display_inputs
set_output_delay {*}$display -max 7.3 [get_ports disp_pixel_out*]
set_output_delay {*}$display -min 0.0 [get_ports disp_pixel_out*]

# Scan ports
# The chains carry no data here, but their ends stay timed on each chain's clock
# with a nominal 2 ns outside, so that the placer keeps them near their pins.
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$axi -max 2.0 [get_ports {scan_in[4]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$axi -max 2.0 [get_ports {scan_out[4]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[4]}]
set_input_delay {*}$display -max 2.0 [get_ports {scan_in[5]}]
set_input_delay {*}$display -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$display -max 2.0 [get_ports {scan_out[5]}]
set_output_delay {*}$display -min 0.0 [get_ports {scan_out[5]}]

# Display to core crossings
# The strobe word crosses under a toggle through sync_2ff and the heartbeat
# through its own sync_2ff, so no edge of the unrelated display clock applies.
# We bound both by one clk period instead and leave hold to the synchronizers.
set_max_delay 7.27 -ignore_clock_latency -from [get_clocks disp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks disp_clk] -to [get_clocks clk]

# Reset ports
# Each reset port is asynchronous and enters its own domain only through
# reset_sync or sync_2ff, so we bound it by one period of that domain's clock
# and drop its hold check.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 14.54 -ignore_clock_latency -from [get_ports axi_aresetn]
set_max_delay 13.33 -ignore_clock_latency -from [get_ports disp_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_aresetn disp_rst_n}]
