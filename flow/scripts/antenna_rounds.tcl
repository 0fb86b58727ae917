# Antenna rounds on routed wires, shared by both levels' detailed route and
# ECO stages.
#
# OpenROAD's checker sums, at each layer, the lower-layer wires on the path
# from the gate down; the kit's antenna deck, made strict by process step
# (make antenna-strict), sums every lower-layer wire that the layer joins to
# the gate before the driver is reached. On the top's run 011 layout the
# checker read cumulative ratios of 151.6, 199.1 and 193.3 on three nets
# where the strict deck read 207.4, 203.0 and 203.5, all against 200. These
# rounds were meant to repair such nets with a margin, but -ratio_margin
# changed nothing here: on the partition of run 014, repair_antennas found
# the same 9 violations at margins of 0 and 95, the 9 that check_antennas
# finds at the limit, and in a session of its own on run 014's routed top it
# found no violation at margins of 30 and 95, with slot bank 1's A_DIN[63]
# net at 185 at Metal3. The kit's metal layers carry only cumulative rules;
# that the margin does not apply to those is our reading, not checked in
# OpenROAD's source. So each
# round repairs what the checker finds at the limit, routes again only where
# it added diodes, and the rounds end when a round adds none; the stage fails
# if the checker still finds a violation at the limit.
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
