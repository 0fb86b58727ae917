name,figure,value
channel_group,bench_frame_cycles,64
channel_group,cell_area_um2,244369
channel_group,core_area_um2,614915
channel_group,die_area_um2,649196
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.095687
channel_group,period_ns,7.27
channel_group,power_mw,12.7936
channel_group,setup_slack_ns,0.223091
channel_group,synth_cells,14310
channel_group,timed_endpoints,9340
channel_group,wire_length_um,745329
pen_processor,bench_frame_cycles,64
pen_processor,cell_area_um2,420698
pen_processor,core_area_um2,5.18828e+06
pen_processor,die_area_um2,5.26519e+06
pen_processor,excepted_endpoints,6898
pen_processor,exceptions,14
pen_processor,hold_slack_ns,0.064504
pen_processor,max_delays_ns,75.14
pen_processor,period_ns,7.27
pen_processor,power_mw,79.736
pen_processor,setup_slack_ns,0.398277
pen_processor,synth_cells,12123
pen_processor,timed_endpoints,21981
pen_processor,wire_length_um,2.08849e+06
