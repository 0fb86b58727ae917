# Antenna diodes by the process-step deck, on the routed top
#
# The deck runs on the top with the partitions left empty: a marker inside a
# partition is the partition's own stage's, whose database the top cannot
# change. make antenna-strict reads the whole top afterwards.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts eco.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]
source [file join [file dirname [info script]] .. scripts antenna_diodes.tcl]

read_libraries
read_db $::env(STAGE_IN)
file mkdir $::env(REPORT_DIR)

# The global router works with the layers and adjustments of the global
# route stage, for the nets that get a diode.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ADJUST_UPPER)

proc antenna_route {} {
  set drc $::env(REPORT_DIR)/antenna_strict_route_drc.rpt
  set route [list detailed_route -output_drc $drc -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]
  {*}$route
  antenna_rounds $::env(ANTENNA_ROUNDS) $::env(ANTENNA_MARGIN) $::env(REPORT_DIR)/antenna_strict_checker.rpt $route
  set violations [regexp -all -line {^violation type} [read [open $drc]]]
  utl::info FLW 60 "$violations routing violations"
  if {$violations > 0} {
    utl::error FLW 61 "the antenna stage's route left $violations violations, listed in $drc"
  }
}

set rounds [strict_antenna_rounds $::env(STRICT_ANTENNA_ROUNDS) $::env(REPORT_DIR)/antenna_strict antenna_route]
utl::info FLW 153 "the strict antenna deck passes after $rounds rounds of diodes"
save_stage
