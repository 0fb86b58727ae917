# Detailed route
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
file mkdir $reports

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the real wires
# The global route's estimate of wire area fell short on a few long nets, so
# we check again on the routed wires, and repair and route again.
set rounds 0
while {[check_antennas -report_file $reports/antenna_detail_route.rpt] > 0} {
  if {[incr rounds] > $::env(ANTENNA_ROUNDS)} {
    utl::error FLW 63 "antenna violations remain after $::env(ANTENNA_ROUNDS) repairs, listed in $reports/antenna_detail_route.rpt"
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# The router leaves its markers in the report, and a routed database with
# markers is no use downstream.
set violations [regexp -all -line {^violation type} [read [open $reports/route_drc.rpt]]]
utl::info FLW 60 "$violations routing violations"

save_stage $::env(STAGE_OUT)
if {$violations > 0} {
  utl::error FLW 61 "detailed route left $violations violations, listed in $reports/route_drc.rpt"
}
