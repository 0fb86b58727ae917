# ECO on a routed database: timing repair on extracted wires, then routing
# again
#
# Shared by both levels. The level's own setup.tcl is sourced by the caller,
# which also loads the libraries, the database and the constraints, and then
# calls run_eco. The flow's earlier repairs timed estimated wires; extraction
# of the routed wires read some long nets slower than the estimate (up to
# 0.26 ns on one top path), and sign-off times extracted wires. This stage
# repairs on the same kind of extraction, takes the wires off the nets that
# the repair changed, routes those globally, and routes them in detail while
# every other net keeps its wires.

# Extraction of the routed wires
# One extraction with the kit's rules and the technology LEF's via
# resistances, read with its capacitance scaled for each corner: up at the
# slow corner and down at the fast one (EXTRACTION_CAP_SCALE, corner:factor
# pairs), as sign-off times max RC at the slow corner and min RC at the fast
# one. Unscaled, the top's worst path read 0.23 ns better than at sign-off.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_scaled_spef $spef
}

# The same extraction in a child OpenROAD session on the stage's input
# database. extract_parasitics rewrites the routed wires that it reads: after
# it, the detailed router took the stored wires of 41 nets that the repair had
# not touched, at the top's SRAM, partition and die pins, for diagonal
# segments (DRT-1010, "Unsupported non-orthogonal wire ... on net
# rpt_data[1]"), which is why this stage once routed every net again. With
# the extraction in a session of its own, the router took up the stored
# wires and routed the 156 changed nets and 71 of their neighbours (run 013),
# so the ECO session extracts only after it has written its database.
set ::eco_extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_routed_apart {spef} {
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_splash -exit -threads $::env(THREADS) $::eco_extract_script >& [file rootname $spef].log
  if {![file exists $spef]} {
    utl::error FLW 125 "the extraction wrote no $spef; see [file rootname $spef].log"
  }
  read_scaled_spef $spef
}

proc read_scaled_spef {spef} {
  set text [read [set handle [open $spef]]]
  close $handle
  foreach setting [split $::env(EXTRACTION_CAP_SCALE) ,] {
    lassign [split $setting :] corner factor
    set scaled [file rootname $spef]_$corner.spef
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" scaled_text]
    if {$count != 1} {
      utl::error FLW 124 "$spef has no '*C_UNIT 1 PF' line to scale"
    }
    set handle [open $scaled w]
    puts -nonewline $handle $scaled_text
    close $handle
    read_spef -corner $corner $scaled
  }
}

# Every instance's master and place, and every net's pins
proc eco_snapshot {} {
  set insts {}
  set nets {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Instances that repair added, resized or moved
proc eco_changed_insts {before after} {
  set changed {}
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
    }
  }
  return $changed
}

# Legalize what repair changed, with every other cell held where it is
proc eco_legalize {changed_names} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name $changed_names {
    dict set changed $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed, or whose instances changed master or place, lose
# their wires and are routed again from new guides.
proc eco_unroute {before_insts before_nets} {
  lassign [eco_snapshot] after_insts after_nets
  set moved [dict create]
  foreach name [eco_changed_insts $before_insts $after_insts] {
    dict set moved $name 1
  }
  set block [ord::get_db_block]
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [dict get $after_nets $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr unrouted
    }
  }
  utl::info FLW 120 "$unrouted nets lose their wires and are routed again"
  return $unrouted
}

proc eco_report {label} {
  utl::info FLW 121 "$label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}

# The round
# The caller has read the extracted wires (extract_routed) and the
# constraints. repair is a command of the caller that runs the level's
# repairs.
proc run_eco {repair} {
  set reports $::env(REPORT_DIR)
  eco_report "before the ECO, extracted wires"
  report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} > $reports/eco_before_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/eco_before_hold.rpt

  lassign [eco_snapshot] before_insts before_nets
  global_route -start_incremental
  uplevel #0 $repair
  lassign [eco_snapshot] after_insts after_nets
  set changed [eco_changed_insts $before_insts $after_insts]
  utl::info FLW 122 "[llength $changed] instances added, resized or moved by repair"
  eco_legalize $changed
  eco_unroute $before_insts $before_nets
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}
