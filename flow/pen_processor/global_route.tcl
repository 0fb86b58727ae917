# Partition antennas, global route and antenna repair
source [file join [file dirname [info script]] setup.tcl]

open_clocked_stage -placement
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Partition antennas
# The partition's abstract carries no antenna values, so check_antennas cannot
# see the gates behind its inputs or the gates that its outputs drive. We put
# a diode beside each partition input and beside each top gate that a
# partition output drives, and let legalization find them a site.
proc add_diode {net x y} {
  set name "partition_diode_[incr ::diode_count]"
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

set diode_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "channel_group"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xCenter] [$box yCenter]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [$load getInst] eq $inst} continue
        if {[[[$load getInst] getMaster] getName] eq "channel_group"} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
utl::info FLW 90 "$diode_count diodes at partition pins and the gates they drive"

global_connect
detailed_placement
check_placement -verbose

# The diodes were added behind the estimator's back, and repair stops with
# EST-0104 until every net is estimated again.
estimate_parasitics -placement

# Routing resources
# Detailed routing is the long step here, and crowding Metal2 slows it most,
# so the global router keeps more of Metal2 and Metal3 free than of the upper
# layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ADJUST_UPPER)

file mkdir $::env(REPORT_DIR)
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# Repair on routed wires
# Repair times against the global routes, and the router then follows the
# cells that legalization moved.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set_max_transition $::env(MAX_TRANSITION) [current_design]
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Hold mending
# repair_timing gives up on a few flops behind partition outputs (RSZ-0064).
# Each endpoint still under the margin gets a delay cell in front of its pin
# where its setup slack can pay for one. The names are read first, since a
# timing query between find_timing_paths and its use crashed the tool.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set mended 0
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin slack_max] < $::env(HOLD_MEND_SETUP)} continue
  insert_buffer -buffer_cell $::env(HOLD_MEND_CELL) -load_pins $pin -buffer_name hold_mend -net_name hold_mend
  incr mended
}
utl::info FLW 91 "[llength $endpoints] hold endpoints under the margin, $mended mended with a delay cell"
estimate_parasitics -global_routing
report_worst_slack -min

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt

# Antenna repair
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/global_route_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout

save_stage
