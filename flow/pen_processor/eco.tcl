# ECO on the routed top: far clock sinks and repair on the extracted wires,
# then routing again
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. scripts eco.tcl]
source [file join [file dirname [info script]] .. scripts antenna_rounds.tcl]

read_libraries
read_db $::env(STAGE_IN)
read_wire_rc
file mkdir $::env(REPORT_DIR)

# Each ECO round is a stage of its own (13_eco, 14_eco2), and its reports take
# the stage's name without its number (eco_*, eco2_*).
regsub {^[0-9]+_} [file rootname [file tail $::env(STAGE_OUT)]] {} round
set prefix $::env(REPORT_DIR)/$round

# Parasitics
# Repair buffers a net only where parasitics are estimated (RSZ-0075 without),
# so the placement estimate is made first and the extraction then replaces it
# on every routed net. The nets that repair changes are estimated again.
estimate_parasitics -placement
extract_routed_apart ${prefix}_before.spef

# Constraints
# The port budgets hang on the register nearest the mean clock arrival, which
# is timed, so the extracted wires come ahead of the constraints.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
set_dont_use [split [string trim [read [open $::env(KIT_DIR)/dont_use.txt]]]]

# Clock sinks far from their driver
# A register whose clock pin hangs on a long branch of an upper tree net sees
# that wire's slew: one such flop, 750 um from its buffer, had 150.35 ps at
# the typical corner against a limit of 150. Each sink farther than
# CLOCK_SINK_REACH from its driver gets a buffer of its own halfway along.
proc mend_far_clock_sinks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(CLOCK_SINK_REACH) * $dbu}]
  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - [$source xCenter]) + abs([$box yCenter] - [$source yCenter])}]
      if {$distance > $reach} {
        lappend far [list [$inst getName]/CLK [expr {([$box xCenter] + [$source xCenter]) / 2.0 / $dbu}] \
          [expr {([$box yCenter] + [$source yCenter]) / 2.0 / $dbu}] [expr {$distance / double($dbu)}]]
      }
    }
  }
  set count 0
  foreach entry $far {
    lassign $entry pin x y distance
    utl::info FLW 130 [format "%s hangs %.0f um from its clock driver: buffer at (%.1f, %.1f)" $pin $distance $x $y]
    insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins [get_pins $pin] \
      -buffer_name clock_reach_[incr count] -net_name clock_reach_$count -location [list $x $y]
  }
  utl::info FLW 131 "$count clock sinks got a buffer of their own"
}

# Repair buffer chains
# Setup repair strung up to 17 rebuffer buf_1 cells in series on one net of
# the profile writer (about 2 ns at the slow corner), with 0.93 ns of hold
# slack through them. Chains of three or more such single-fanout buffers are
# removed before repair. remove_buffers strips every buffer when given no
# name, so an empty list skips it.
proc remove_buffer_chains {} {
  set next [dict create]
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} continue
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && [string match *rebuffer* [$load getName]] \
            && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
        dict set next [$inst getName] [$load getName]
        dict set chained [$load getName] 1
      }
    }
  }
  set names {}
  dict for {head successor} $next {
    if {[dict exists $chained $head]} continue
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend names {*}$chain
    }
  }
  utl::info FLW 132 "[llength $names] buffers in chains of three or more rebuffer cells removed"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# Repairs
# Hold is repaired with the scan enable free, as in the earlier stages, so that
# shift paths and the scan outputs are seen too.
eco_report "before the ECO, extracted wires"
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > ${prefix}_before_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > ${prefix}_before_hold.rpt
lassign [eco_snapshot] before_insts before_nets
mend_far_clock_sinks
remove_buffer_chains
set_max_transition $::env(MAX_TRANSITION) [current_design]
repair_timing -setup -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
lassign [eco_snapshot] after_insts after_nets
set changed [eco_changed_insts $before_insts $after_insts]
utl::info FLW 122 "[llength $changed] instances added, resized or moved by repair"
eco_legalize $changed
eco_unroute $before_insts $before_nets

# Global route
# Every net gets a new global route, because the incremental router stops
# inside this stage's repair (GRT-0703, "No segment was found in the routing
# that connects to the pin position", when remove_buffers takes out the
# buffer chains; run 013). Only the nets that lost their wires above are
# routed again in detail; the others keep theirs.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4 $::env(ADJUST_UPPER)
set_global_routing_layer_adjustment Metal5 $::env(ADJUST_UPPER)
global_route -congestion_iterations 100 -congestion_report_file ${prefix}_congestion.rpt

# Detailed route and antenna rounds, as in the detailed route stage
detailed_route -output_drc ${prefix}_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
antenna_rounds $::env(ANTENNA_ROUNDS) $::env(ANTENNA_MARGIN) ${prefix}_antennas.rpt \
  [list detailed_route -output_drc ${prefix}_route_drc.rpt \
     -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]
set violations [regexp -all -line {^violation type} [read [open ${prefix}_route_drc.rpt]]]
utl::info FLW 60 "$violations routing violations"

# extract_parasitics drops the router's patch wires from the database, which
# left 9,800 minimum-area violations on the partition, so the database is
# written first.
save_stage

# Timing on the new wires
extract_routed ${prefix}_after.spef
eco_report "after the ECO, extracted wires"
report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > ${prefix}_after_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > ${prefix}_after_hold.rpt

if {$violations > 0} {
  utl::error FLW 61 "the ECO's route left $violations violations, listed in ${prefix}_route_drc.rpt"
}
