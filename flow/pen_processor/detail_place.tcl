# Port buffers, electrical and timing repair, legal placement
source [file join [file dirname [info script]] setup.tcl]

open_stage
estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Electrical repair
# The band is 3.4 mm wide and the kit has no 16x drivers, so we also repeat
# every wire longer than MAX_WIRE_LENGTH. Without that, weak complex gates
# drove 1 mm nets with 2 ns slews.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# Setup repair
# The clocks are still ideal here, so we only take the long paths down before
# the tree is built and leave hold to the stage after it.
repair_timing -setup -repair_tns 100

# Rebuffer chains
# repair_timing strings dozens of small rebuffer cells in series on side paths
# and then fails on them. We strip every rebuffer whose only load is another
# one, and repair again without buffering. The list is never empty here, since
# remove_buffers with no names strips every buffer in the design.
set chained {}
foreach inst [get_cells -hierarchical *rebuffer*] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] == 1 && [string match *rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
    lappend chained [get_full_name $inst]
  }
}
utl::info FLW 70 "[llength $chained] rebuffer cells in chains"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone"
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

save_stage
