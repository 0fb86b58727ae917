# Detailed route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
file mkdir $reports

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Antennas on the real wires
# The global route's estimate of wire area fell short on a few long nets, so
# we repair again on the routed wires, and route again.
antenna_rounds $::env(ANTENNA_ROUNDS) $::env(ANTENNA_MARGIN) $reports/antenna_detail_route.rpt \
  [list detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]

# The router leaves its markers in the report, and a routed database with
# markers is no use downstream.
set violations [regexp -all -line {^violation type} [read [open $reports/route_drc.rpt]]]
utl::info FLW 60 "$violations routing violations"

save_stage $::env(STAGE_OUT)
if {$violations > 0} {
  utl::error FLW 61 "detailed route left $violations violations, listed in $reports/route_drc.rpt"
}
