# ECO on the routed partition: repair on extracted wires, route what changed
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts eco.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
file mkdir $reports
extract_routed_apart $reports/eco_before.spef

# Repairs
# Setup first, with a margin for what the new wires add, then hold with the
# scan enable free, as at global route.
proc partition_repair {} {
  repair_timing -setup -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  join_fences
}
# The global router works with the layers and adjustments of the global
# route stage, for the nets that the repair changes.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach setting [split $::env(ROUTING_ADJUSTMENTS) ,] {
  lassign [split $setting :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}
run_eco partition_repair

detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
antenna_rounds $::env(ANTENNA_ROUNDS) $::env(ANTENNA_MARGIN) $reports/antenna_eco.rpt \
  [list detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
set violations [regexp -all -line {^violation type} [read [open $reports/eco_route_drc.rpt]]]
utl::info FLW 60 "$violations routing violations"

# extract_parasitics drops the router's patch wires from the database, which
# left 9,800 minimum-area violations, so the database is written first.
save_stage $::env(STAGE_OUT)

# Timing on the new wires
extract_routed $reports/eco_after.spef
eco_report "after the ECO, extracted wires"
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > $reports/eco_after_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/eco_after_hold.rpt

if {$violations > 0} {
  utl::error FLW 61 "the ECO's route left $violations violations, listed in $reports/eco_route_drc.rpt"
}
