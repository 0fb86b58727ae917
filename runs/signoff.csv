name,figure,value
channel_group,bench_frame_cycles,64
channel_group,cell_area_um2,242669
channel_group,core_area_um2,614915
channel_group,die_area_um2,649196
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.048065
channel_group,period_ns,7.27
channel_group,power_mw,12.7498
channel_group,setup_slack_ns,0.165634
channel_group,synth_cells,14310
channel_group,timed_endpoints,9340
channel_group,wire_length_um,746228
