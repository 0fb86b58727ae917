name,figure,value
channel_group,bench_frame_cycles,64
channel_group,cell_area_um2,245260
channel_group,core_area_um2,614915
channel_group,die_area_um2,649196
channel_group,excepted_endpoints,0
channel_group,exceptions,3
channel_group,hold_slack_ns,0.071801
channel_group,period_ns,7.27
channel_group,power_mw,12.8015
channel_group,setup_slack_ns,0.268209
channel_group,synth_cells,14310
channel_group,timed_endpoints,10841
channel_group,wire_length_um,748639
pen_processor,bench_frame_cycles,64
pen_processor,cell_area_um2,436917
pen_processor,core_area_um2,5.18828e+06
pen_processor,die_area_um2,5.26519e+06
pen_processor,excepted_endpoints,6912
pen_processor,exceptions,13
pen_processor,hold_slack_ns,0.074773
pen_processor,max_delays_ns,75.14
pen_processor,period_ns,7.27
pen_processor,power_mw,81.2732
pen_processor,setup_slack_ns,0.324097
pen_processor,synth_cells,12129
pen_processor,timed_endpoints,25430
pen_processor,wire_length_um,2.14247e+06
