# Antenna diodes from the process-step deck, on the routed top
#
# The top is streamed with its partitions' layouts. A gate inside a partition
# that the top's wires push over the limit is marked in the top's cell, and
# its diode goes on the top's net at the nearest partition pin.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts eco.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]
source [file join [file dirname [info script]] .. scripts antenna_diodes.tcl]
read_libraries
read_db $::env(STAGE_IN)
file mkdir $::env(REPORT_DIR)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ADJUST_UPPER)

set rounds [strict_antenna_rounds $::env(STRICT_ANTENNA_ROUNDS) $::env(REPORT_DIR)/antenna_strict]
utl::info FLW 173 "the strict antenna deck passes after $rounds rounds of diodes"
save_stage
