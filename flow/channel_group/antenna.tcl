# Antenna diodes by the process-step deck, on the routed partition
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts eco.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]
source [file join [file dirname [info script]] .. scripts antenna_diodes.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set reports $::env(REPORT_DIR)
file mkdir $reports

# The global router works with the layers and adjustments of the global
# route stage, for the nets that get a diode.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach setting [split $::env(ROUTING_ADJUSTMENTS) ,] {
  lassign [split $setting :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

proc antenna_route {} {
  set drc $::env(REPORT_DIR)/antenna_strict_route_drc.rpt
  detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
  antenna_rounds $::env(ANTENNA_ROUNDS) $::env(ANTENNA_MARGIN) $::env(REPORT_DIR)/antenna_strict_checker.rpt \
    [list detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1]
  set violations [regexp -all -line {^violation type} [read [open $drc]]]
  utl::info FLW 60 "$violations routing violations"
  if {$violations > 0} {
    utl::error FLW 61 "the antenna stage's route left $violations violations, listed in $drc"
  }
}

set rounds [strict_antenna_rounds $::env(STRICT_ANTENNA_ROUNDS) $reports/antenna_strict antenna_route]
utl::info FLW 153 "the strict antenna deck passes after $rounds rounds of diodes"
save_stage $::env(STAGE_OUT)
