# Port buffers and global placement
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(STAGE_IN)

# Routing resources
# Metal2 and Metal3 carry the cells' pin access, so a third of their tracks
# count as taken. Metal2 and Metal4 in the side margins are the only way past
# the SRAMs, and at 0.65 on Metal2 the margins overflowed at global route.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Port buffers
buffer_ports

# The channel fence holds its units at about 66% once they are scan flops,
# and the placer raises the density there by itself (GPL-0302).
global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven

# Port buffers and timing-driven repair added cells, which need their supplies.
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage $::env(STAGE_OUT)
