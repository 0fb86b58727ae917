# Detailed route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]

read_libraries
read_db $::env(STAGE_IN)

file mkdir $::env(REPORT_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# Antenna rounds
# The router moves some long nets to other layers than the global route had,
# and 4 of them broke the antenna rule again. Each round adds diodes where the
# checker finds a ratio over the margin and routes those nets again.
antenna_rounds $::env(ANTENNA_ROUNDS) $::env(ANTENNA_MARGIN) $::env(REPORT_DIR)/detail_route_antennas.rpt \
  [list detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt \
     -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]

save_stage
