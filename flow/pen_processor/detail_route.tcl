# Detailed route
source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $::env(STAGE_IN)

file mkdir $::env(REPORT_DIR)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1

# Antenna rounds
# The router moves some long nets to other layers than the global route had,
# and 4 of them broke the antenna rule again. Each round adds diodes where the
# checker still finds a violation and routes those nets again.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas] == 0} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $::env(REPORT_DIR)/detail_route_antennas.rpt

save_stage
