# Antenna diodes from the process-step deck, on the routed partition
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts eco.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]
source [file join [file dirname [info script]] .. scripts antenna_diodes.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
file mkdir $::env(REPORT_DIR)

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
foreach setting [split $::env(ROUTING_ADJUSTMENTS) ,] {
  lassign [split $setting :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

set rounds [strict_antenna_rounds $::env(STRICT_ANTENNA_ROUNDS) $::env(REPORT_DIR)/antenna_strict]
utl::info FLW 173 "the strict antenna deck passes after $rounds rounds of diodes"
save_stage $::env(STAGE_OUT)
