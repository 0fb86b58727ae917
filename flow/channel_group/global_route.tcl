# Global route, repair on its parasitics, and antenna diodes
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]
set reports $::env(REPORT_DIR)
file mkdir $reports

# Diodes at the input pins
# The partition's abstract carries no antenna values, so the top's router and
# checker cannot see the gates behind an input pin, and the top's wire joins
# them before it reaches its driver. In the top's run 011 layout that broke
# the process-step antenna rule at the gates behind u_group2's test_mode
# (cumulative ratio 222 against 200 at Metal4, make antenna-strict). A diode
# beside each input pin, joined to it by the partition's own wires below the
# pin's layer, protects those gates from the first step at which the top's
# wire reaches them. The clock input is left out: the top's tree drives it
# from a buffer beside the pin, and the diode would load the tree.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_diodes 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - 2 * $row_height)}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - $row_height)}]
  set diode [odb::dbInst_create $block $diode_master "input_diode_[incr input_diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
if {$input_diodes == 0} {
  utl::error FLW 64 "no input pin found for the input diodes"
}
utl::info FLW 65 "$input_diodes diodes at the input pins; clock ports left out: $clock_ports"
global_connect
join_fences
detailed_placement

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
