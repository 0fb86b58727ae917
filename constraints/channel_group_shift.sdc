# channel_group, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# test_mode stays high, which bypasses the reset retiming flop. scan_en is left
# to the tester, so the shift paths (scan_en high, clock gates open) and the
# capture paths (scan_en low) are both timed at the tester's period, along with
# scan_en itself.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Port timing
# Every port gets the top's tester budget of 10 ns (a quarter period), scan_en
# included. The chain links between partitions are short, so hold is the real
# check on scan_in, and its minimum of 0 makes the partition hold its first
# scan flop by itself.
set core [at_mean_arrival clk]
set inputs [get_ports {rst_n afe_sample* afe_channel* afe_frame afe_valid cfg_* seq_* res_ready scan_en scan_in*}]
set outputs [get_ports {afe_ctrl_* res_valid res_channel* res_tone* res_magnitude* res_phase* stat_* scan_out*}]
set_input_delay {*}$core -max 10.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 10.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
