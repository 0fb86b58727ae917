# Diodes where the process-step antenna deck finds markers, shared by both
# levels' antenna stages
#
# OpenROAD's checker and the kit's antenna deck pass every routed net of both
# levels, but the kit's deck made strict by process step (make antenna-strict)
# found gates over the limit of 200 in runs 011 and 014: inside SRAMs, behind
# u_acc_odd's B_DIN[10] in the partition (201.0) and behind slot bank 1's
# A_DIN[63] at the top (202.7), and once behind a hold buffer. The checker
# read such nets 5 to 55 below the deck, so no margin on its figures finds
# them all. This stage runs the strict deck itself on the routed database,
# puts a diode on the net of each gate that it marks, routes those nets again
# on the stored wires of every other net, and repeats until the deck finds
# nothing.
#
# A marker is a gate's polygon. The instance that holds it gives the pin: the
# input pin nearest the gate whose net has no diode of this stage yet. In run
# 014's partition the nearest input pin of the SRAM, 9.6 um below the gate, was
# B_DIN[10], and a diode there cleared the marker (a trial on that run's
# database). A marker that stays after its round takes the next nearest pin.
#
# The caller has opened the database and set the routing layers and
# adjustments. route is the level's detailed route command.

set ::antenna_diodes_dir [file dirname [info script]]

# Stream the database as it stands and run the strict deck on it. Returns
# the markers as {rule x y} in the top cell's coordinates; a marker in any
# other cell, or a run that cannot be trusted, stops the stage.
proc strict_antenna_markers {work round} {
  # KLayout reads a relative report path from elsewhere than the working
  # folder (run 015's first try lost its report so), hence absolute paths.
  set work [file normalize $work]
  set def $work/round$round.def
  set gds $work/round$round.gds
  set lyrdb $work/round$round.lyrdb
  set log $work/round$round.log
  write_def $def
  set stream [list $::env(KLAYOUT_PYTHON) $::antenna_diodes_dir/stream_gds.py --def $def \
    --top $::env(DESIGN) --tech $::env(STREAM_TECH) --map $::env(STREAM_MAP) \
    --lef {*}$::env(STREAM_LEFS) --gds {*}$::env(STREAM_GDS) --out $gds]
  if {[info exists ::env(STREAM_EMPTY)] && $::env(STREAM_EMPTY) ne ""} {
    lappend stream --empty {*}$::env(STREAM_EMPTY)
  }
  if {[catch {exec {*}$stream >& $work/round$round.stream.log}]} {
    utl::error FLW 141 "streaming $def failed; see $work/round$round.stream.log"
  }
  # The deck's own exit status is appended to its log, as make antenna-strict
  # does, so that the report script judges a failed run as such.
  set status [catch {exec timeout 3600 klayout -b -r [file normalize $::env(STRICT_ANTENNA_DECK)] -rd input=$gds \
                       -rd topcell=$::env(DESIGN) -rd report=$lyrdb -rd threads=$::env(THREADS) >& $log} result options]
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {![string is integer -strict $code] || $code == 0} {
      set code 1
    }
  }
  set handle [open $log a]
  puts $handle "exit $code"
  close $handle
  set tsv $work/round$round.markers.tsv
  set status [catch {exec $::env(PYTHON) $::antenna_diodes_dir/antenna_report.py --log $log \
                       --rules $::env(ANTENNA_RULES) --markers $tsv $lyrdb >& $work/round$round.report} result options]
  set report [string trim [read [set handle [open $work/round$round.report]]]]
  close $handle
  set code 0
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
  }
  if {$code ni {0 1}} {
    utl::error FLW 142 "the strict antenna run of round $round cannot be trusted:\n$report"
  }
  if {![regexp -line {^\d+ markers in \d+ rule categories} $report summary]} {
    utl::error FLW 152 "the strict antenna report of round $round has no summary:\n$report"
  }
  utl::info FLW 143 "strict antenna deck, round $round: $summary"
  set markers {}
  foreach line [split [string trim [read [set handle [open $tsv]]]] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] rule cell x0 y0 x1 y1
    if {$cell ne $::env(DESIGN)} {
      utl::error FLW 144 "a marker of $rule lies in cell $cell, which this stage cannot map to a pin"
    }
    lappend markers [list $rule [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  close $handle
  if {($code == 0) != ([llength $markers] == 0)} {
    utl::error FLW 145 "the report's verdict and its $tsv disagree"
  }
  return $markers
}

# The instance whose outline holds a point (um)
proc instance_at {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set found {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
      lappend found $inst
    }
  }
  # Fill and tap cells hold no gate of a signal net; a macro's outline holds
  # its own gates only.
  set kept {}
  foreach inst $found {
    if {[llength [signal_inputs $inst]] > 0} {
      lappend kept $inst
    }
  }
  return $kept
}

proc signal_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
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

# A diode's first place: for a macro, 6 um outside the edge that the pin lies
# on, past the macro's halo of 5 um; for a cell, the cell's own place.
# Legalization moves it to a free site.
proc diode_place {iterm} {
  set inst [$iterm getInst]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {![[$inst getMaster] isBlock]} {
    return [list [$box xMin] [$box yMin]]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {6 * $dbu}]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap - $height}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap - $width}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y]]
  set best {}
  foreach {distance place} $sides {
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $place]
    }
  }
  return [lindex $best 1]
}

# A diode that stands in a fence joins its group, or legalization pushes it
# out: in the partition, the channel below an SRAM's pins is the fence of its
# units, and a diode left outside it went 153 um from its pin.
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

# One diode for each marked gate: the nearest input pin of the marker's
# instance whose net has none of this stage's diodes yet
proc place_strict_diodes {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  if {$master eq "NULL"} {
    utl::error FLW 146 "no cell $::env(ANTENNA_DIODE) in the libraries"
  }
  set done [dict create]
  set placed 0
  foreach marker $markers {
    lassign $marker rule x y
    set insts [instance_at $x $y]
    if {[llength $insts] != 1} {
      utl::error FLW 147 "the $rule marker at ($x, $y) lies in [llength $insts] instances with signal inputs, not one"
    }
    set inst [lindex $insts 0]
    set candidates {}
    foreach iterm [signal_inputs $inst] {
      set pin [$iterm getBBox]
      set dx [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu - $x}]
      set dy [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - $y}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $iterm]
    }
    set chosen ""
    foreach candidate [lsort -real -index 0 $candidates] {
      set iterm [lindex $candidate 1]
      set net [$iterm getNet]
      if {[dict exists $done [$net getName]]} {
        # Another marker of this round already chose this pin.
        set chosen done
        break
      }
      if {![has_stage_diode $net]} {
        set chosen $iterm
        break
      }
    }
    if {$chosen eq "done"} continue
    if {$chosen eq ""} {
      utl::error FLW 148 "every input of [$inst getName] near the $rule marker at ($x, $y) already has a diode"
    }
    set net [$chosen getNet]
    dict set done [$net getName] 1
    set name strict_diode_[llength [lsearch -all -glob [lmap i [$block getInsts] {$i getName}] strict_diode_*]]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation {*}[diode_place $chosen]
    $diode setPlacementStatus PLACED
    join_region $diode
    [$diode findITerm A] connect $net
    incr placed
    utl::info FLW 149 "$name on [$net getName] at [$inst getName]/[[$chosen getMTerm] getName], for the $rule marker at ($x, $y)"
  }
  return $placed
}

# Rounds of deck, diodes and routing on stored wires
proc strict_antenna_rounds {rounds work route} {
  file mkdir $work
  for {set round 1} {1} {incr round} {
    set markers [strict_antenna_markers $work $round]
    if {[llength $markers] == 0} {
      return [expr {$round - 1}]
    }
    if {$round > $rounds} {
      utl::error FLW 150 "[llength $markers] strict antenna markers remain after $rounds rounds; see $work/round$round.markers.tsv"
    }
    lassign [eco_snapshot] before_insts before_nets
    global_route -start_incremental
    set placed [place_strict_diodes $markers]
    lassign [eco_snapshot] after_insts after_nets
    set changed [eco_changed_insts $before_insts $after_insts]
    utl::info FLW 151 "strict antenna round $round: $placed diodes for [llength $markers] markers"
    eco_legalize $changed
    global_connect
    eco_unroute $before_insts $before_nets
    global_route -end_incremental
    uplevel #0 $route
  }
}
