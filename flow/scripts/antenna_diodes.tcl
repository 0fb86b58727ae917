# Antenna diodes from the process-step deck, shared by both levels
#
# OpenROAD's checker read the nets of runs 011 and 014 5 to 55 below the
# kit's deck made strict by process step, so no margin on its figures finds
# every gate over the limit. We run the deck itself on the routed database,
# put a diode on the net of each gate that it marks, and route those nets
# again while all others keep their wires.

set ::antenna_diodes_dir [file dirname [info script]]
set ::antenna_diode_count 0

# Only metal and via ratios can be helped by a diode.
set ::diode_rules {Ant.b_* Ant.d_*}

proc strict_antenna_markers {work round} {
  # KLayout takes a relative report path from elsewhere than the working
  # folder (run 015's first try lost its report so).
  set work [file normalize $work]
  set stem $work/round$round
  foreach suffix {.def .gds .lyrdb .log .markers.tsv .report .stream.log} {
    file delete $stem$suffix
  }
  write_def $stem.def

  # Stream
  set stream [list $::env(KLAYOUT_PYTHON) $::antenna_diodes_dir/stream_gds.py --def $stem.def \
    --top $::env(DESIGN) --tech $::env(STREAM_TECH) --map $::env(STREAM_MAP) \
    --lef {*}$::env(STREAM_LEFS) --gds {*}$::env(STREAM_GDS) --out $stem.gds]
  if {[catch {exec {*}$stream >& $stem.stream.log}]} {
    utl::error FLW 160 "streaming $stem.def failed; see $stem.stream.log"
  }

  # Deck
  # Its exit status goes into its log, as make antenna-strict does, so that
  # the report script judges a failed run as one.
  set status [catch {exec timeout 3600 klayout -b -r [file normalize $::env(STRICT_ANTENNA_DECK)] \
    -rd input=$stem.gds -rd topcell=$::env(DESIGN) -rd report=$stem.lyrdb \
    -rd threads=$::env(THREADS) >& $stem.log} result options]
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code] || $code == 0} {
      set code 1
    }
  }
  set handle [open $stem.log a]
  puts $handle "exit $code"
  close $handle

  # Report
  set status [catch {exec $::env(PYTHON) $::antenna_diodes_dir/antenna_report.py --log $stem.log \
    --rules $::env(ANTENNA_RULES) --markers $stem.markers.tsv $stem.lyrdb >& $stem.report} result options]
  set handle [open $stem.report]
  set report [string trim [read $handle]]
  close $handle
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
  }
  if {$code ni {0 1}} {
    utl::error FLW 161 "the strict antenna run of round $round cannot be trusted:\n$report"
  }
  if {![regexp -line {^\d+ markers in \d+ rule categories.*$} $report summary]} {
    utl::error FLW 162 "the strict antenna report of round $round has no summary:\n$report"
  }
  utl::info FLW 163 "strict antenna deck, round $round: $summary"

  # Markers, one for each gate polygon
  set handle [open $stem.markers.tsv]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set markers [dict create]
  foreach line $lines {
    if {$line eq ""} continue
    lassign [split $line \t] rule cell x0 y0 x1 y1
    if {$cell ne $::env(DESIGN)} {
      utl::error FLW 164 "a marker of $rule lies in the layout of $cell, which its own stage must repair"
    }
    if {![tcl::mathfunc::max 0 {*}[lmap pattern $::diode_rules {string match $pattern $rule}]]} {
      utl::error FLW 165 "a marker of $rule at ($x0, $y0) cannot be repaired by a diode"
    }
    dict lappend markers [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] $rule
  }
  if {($code == 0) != ([dict size $markers] == 0)} {
    utl::error FLW 166 "the report's verdict and $stem.markers.tsv disagree"
  }
  return [lsort -real -index 0 [lsort -real -index 1 [dict keys $markers]]]
}

# The instance with signal inputs whose outline holds a point (um)
proc instance_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]
        && [llength [signal_inputs $inst]] > 0} {
      lappend found $inst
    }
  }
  return $found
}

proc signal_inputs {inst} {
  if {[$inst getMaster] eq [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]} {
    return {}
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    lappend pins $iterm
  }
  return $pins
}

proc has_stage_diode {net} {
  foreach iterm [$net getITerms] {
    if {[string match strict_diode_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# A macro's or partition's diode starts DIODE_GAP outside the edge that its
# pin lies on, past the halo; a cell's starts at the cell.
proc diode_place {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    return [list [$box xMin] [$box yMin]]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {round($::env(DIODE_GAP) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set sides [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$master getWidth]}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
  set best {}
  foreach {distance place} $sides {
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place]
    }
  }
  return [lindex $best 1]
}

# A diode inside a fence joins its group, or legalization pushes it out: in
# the partition, a diode left outside the SRAM channel's fence went 153 um
# from its pin.
proc join_region {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} continue
    foreach bound [$region getBoundaries] {
      if {$x >= [$bound xMin] && $x < [$bound xMax] && $y >= [$bound yMin] && $y < [$bound yMax]} {
        [lindex $groups 0] addInst $inst
        return
      }
    }
  }
}

# Each marked gate's pin is the nearest input of its instance whose net has
# no diode of this stage yet, so a marker that stays after its round moves to
# the next pin. Every pin is chosen before any diode stands.
proc place_strict_diodes {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  if {$master eq "NULL"} {
    utl::error FLW 167 "no cell $::env(ANTENNA_DIODE) in the libraries"
  }

  set chosen [dict create]
  foreach marker $markers {
    lassign $marker x y
    set insts [instance_at $x $y]
    if {[llength $insts] != 1} {
      utl::error FLW 168 "the marker at ($x, $y) lies in [llength $insts] instances with signal inputs, not one"
    }
    set inst [lindex $insts 0]
    set candidates {}
    foreach iterm [signal_inputs $inst] {
      set pin [$iterm getBBox]
      set dx [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - $x}]
      set dy [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - $y}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $iterm]
    }
    set pick ""
    foreach candidate [lsort -real -index 0 $candidates] {
      set iterm [lindex $candidate 1]
      set net [$iterm getNet]
      if {[dict exists $chosen [$net getName]]} {
        set pick [dict get $chosen [$net getName]]
        break
      }
      if {![has_stage_diode $net]} {
        set pick $iterm
        break
      }
    }
    if {$pick eq ""} {
      utl::error FLW 169 "every input of [$inst getName] near the marker at ($x, $y) already has a diode"
    }
    dict set chosen [[$pick getNet] getName] $pick
  }

  dict for {net_name iterm} $chosen {
    while {[$block findInst strict_diode_$::antenna_diode_count] ne "NULL"} {
      incr ::antenna_diode_count
    }
    set name strict_diode_$::antenna_diode_count
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation {*}[diode_place $iterm]
    $diode setPlacementStatus PLACED
    join_region $diode
    [$diode findITerm A] connect [$iterm getNet]
    utl::info FLW 170 "$name on $net_name at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [dict size $chosen]
}

# Detailed route of the changed nets, with OpenROAD's own antenna rounds
proc strict_antenna_route {} {
  set drc $::env(REPORT_DIR)/antenna_strict_route_drc.rpt
  set route [list detailed_route -output_drc $drc -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]
  {*}$route
  antenna_rounds $::env(ANTENNA_ROUNDS) $::env(ANTENNA_MARGIN) $::env(REPORT_DIR)/antenna_strict_checker.rpt $route
  set handle [open $drc]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  utl::info FLW 60 "$violations routing violations"
  if {$violations > 0} {
    utl::error FLW 61 "the antenna stage's route left $violations violations, listed in $drc"
  }
}

proc strict_antenna_rounds {rounds work} {
  file delete -force $work
  file mkdir $work
  for {set round 1} {1} {incr round} {
    set markers [strict_antenna_markers $work $round]
    if {[llength $markers] == 0} {
      return [expr {$round - 1}]
    }
    if {$round > $rounds} {
      utl::error FLW 171 "[llength $markers] marked gate shapes remain after $rounds rounds; see $work/round$round.markers.tsv"
    }

    lassign [eco_snapshot] before_insts before_nets
    global_route -start_incremental
    set placed [place_strict_diodes $markers]
    lassign [eco_snapshot] after_insts after_nets
    utl::info FLW 172 "strict antenna round $round: $placed diodes for [llength $markers] marked gate shapes"
    eco_legalize [eco_changed_insts $before_insts $after_insts]
    global_connect
    eco_unroute $before_insts $before_nets
    global_route -end_incremental
    strict_antenna_route
  }
}
