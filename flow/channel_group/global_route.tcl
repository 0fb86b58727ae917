# Global route, repair on its parasitics, and antenna diodes
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
file mkdir $reports

# Routing resources
# The same layers and adjustments as at global placement, so that the placer's
# congestion estimate and the router agree.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach setting [split $::env(ROUTING_ADJUSTMENTS) ,] {
  lassign [split $setting :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on global-route parasitics
# Cells that repair adds or moves are routed again incrementally.
global_route -start_incremental
set_max_transition $::env(MAX_TRANSITION) [current_design]
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_timing -setup -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_fences
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas
# Repair runs ahead of the diodes, since repair_design after repair_antennas
# stops with EST-0104.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_antennas -report_file $reports/antenna_global_route.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $::env(STAGE_OUT)
