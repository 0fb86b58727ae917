# channel_group, functional mode

# Core clock
create_clock -name clk -period 7.27 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# Functional use holds both test pins low, which closes the scan paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# AFE ports
# The die edge is 3.3 ns outside. We add 0.4 ns for the top's buffered wire from
# the die pin to the partition pin right above it.
set core [at_mean_arrival clk]
set afe_inputs [get_ports {afe_sample* afe_channel* afe_frame afe_valid}]
set_input_delay {*}$core -max 3.7 $afe_inputs
set_input_delay {*}$core -min 0.0 $afe_inputs
set_output_delay {*}$core -max 3.7 [get_ports afe_ctrl_*]
set_output_delay {*}$core -min 0.0 [get_ports afe_ctrl_*]

# Links to the top
# Each north port is one flop-to-flop path between a top register and a register
# at the partition pin. The top's side crosses up to 1.3 mm of the band from
# the outer partitions to the profile writer and sequencer, about 3 ns buffered
# at the slow corner with clock-to-output and setup, so we give it 5.0 ns and
# leave the partition 7.27 - 5.0 - 0.22 = 2.05 ns on its side of the pin.
set link_inputs [get_ports {rst_n cfg_* seq_* res_ready}]
set link_outputs [get_ports {res_valid res_channel* res_tone* res_magnitude* res_phase* stat_*}]
set_input_delay {*}$core -max 5.0 $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max 5.0 $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# Scan ports
# The chains carry no data here, but their ends stay timed with a nominal 2 ns
# outside, as at the top.
set_input_delay {*}$core -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
