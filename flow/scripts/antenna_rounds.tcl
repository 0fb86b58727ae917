# Antenna rounds on routed wires, shared by both levels' detailed route and
# ECO stages.
#
# OpenROAD's checker sums, at each layer, the lower-layer wires on the path
# from the gate down; the kit's antenna deck, made strict by process step
# (make antenna-strict), sums every lower-layer wire that the layer joins to
# the gate before the driver is reached. On the top's run 011 layout the
# checker read cumulative ratios of 151.6, 199.1 and 193.3 on three nets
# where the strict deck read 207.4, 203.0 and 203.5, all against 200, so a
# round that repaired only where the checker found a violation at the limit
# left them. Each round therefore repairs with the margin (a ratio up to
# (100 - margin)% of the limit), routes again only where it added diodes, and
# the rounds end when a round adds none. The stage fails if the checker still
# finds a violation at the limit.
proc antenna_rounds {rounds margin report route} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [llength [$block getInsts]]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin $margin
    set added [expr {[llength [$block getInsts]] - $before}]
    utl::info FLW 70 "antenna round $round of $rounds: $added diodes at a margin of $margin%"
    if {$added == 0} {
      break
    }
    global_connect
    uplevel #0 $route
  }
  set violations [check_antennas -report_file $report]
  if {$violations > 0} {
    utl::error FLW 71 "$violations antenna violations remain after the rounds, listed in $report"
  }
}
