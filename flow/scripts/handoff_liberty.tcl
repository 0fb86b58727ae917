# Liberty view of a routed level at one corner, with only that corner loaded

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set corner $::env(CORNER)

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Constraints
# As for the partition's own views: without set_driving_cell, which
# write_timing_model would add to every arc from the clock port, and without
# case analysis, so that the scan arcs stay in the view.
set sdc_in [open $::env(SDC)]
set kept {}
foreach line [split [read $sdc_in] \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
close $sdc_in
set view_sdc $::env(VIEW_SDC)
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out

# STA only warns about an object that does not exist, and the constraint on
# it is then lost, so we stop instead.
utl::teeStringBegin
set status [catch {read_sdc $view_sdc} message]
set log [utl::teeStringEnd]
if {$status} {
  utl::error FLW 76 "reading $view_sdc failed: $message"
}
if {[regexp -line {^.*(?:not found|no valid objects).*$} $log miss]} {
  utl::error FLW 77 "$view_sdc names an object that does not exist: $miss"
}

# Sign-off's extraction of this corner
read_spef $::env(SPEF)
set view_parasitics [list read_spef $::env(SPEF)]
set_propagated_clock [all_clocks]

# The model gives the view its pins and clock tree arcs, and its port arcs
# are timed again below, as for the partition's views
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL)

# Clock tree paths at the balance point
# write_timing_model gives the earliest and the latest sink, a macro's clock
# pin among them, where the SDC's budgets and the chip's balancing count from
# the mean arrival over the registers. We overwrite both paths of each clock
# pin with that mean, counted from the port, so without source latency.
foreach clock [all_clocks] {
  set_clock_latency -source 0 $clock
}
set points {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set ports [lmap pin [[sta::find_clock $clock] sources] {get_full_name $pin}]
  if {[llength $ports] != 1} {
    utl::error FLW 174 "clock $clock has [llength $ports] sources, not one port"
  }
  foreach edge {rise fall} {
    set times {}
    dict for {pin corners} $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
      if {[dict exists $found $clock]} {
        lappend times [lindex [dict get $found $clock] 1]
      }
    }
    if {![llength $times]} {
      utl::error FLW 175 "no register sees a $edge of $clock"
    }
    dict set points [lindex $ports 0] $edge [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}]
  }
  utl::info FLW 176 [format "%s balance point %.4f ns rise, %.4f ns fall, %d registers" $clock \
    [dict get $points [lindex $ports 0] rise] [dict get $points [lindex $ports 0] fall] [dict size $pins]]
}

set lib_in [open $::env(MODEL)]
set text [read $lib_in]
close $lib_in
if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
  utl::error FLW 177 "$::env(MODEL) is not in ns"
}
set lines {}
set port ""
set tree 0
set changed 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set port $name
    set tree 0
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    if {![dict exists $points $port]} {
      utl::error FLW 178 "$::env(MODEL) has a clock tree path on $port, which reaches no register"
    }
    set tree 1
  } elseif {[regexp {timing_sense : negative_unate;} $line] && [dict exists $points $port]} {
    utl::error FLW 179 "$::env(MODEL) has an inverting clock tree path on $port"
  } elseif {$tree && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge]} {
    set pending $edge
  } elseif {$tree && [info exists pending] && [regexp {^(\s*values\(")[^"]*("\);)} $line -> head tail]} {
    set line [format "%s%.5f%s" $head [dict get $points $port $pending] $tail]
    unset pending
    incr changed
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set tree 0
  }
  lappend lines $line
}
if {$changed != 4 * [dict size $points]} {
  utl::error FLW 180 "$changed clock tree path values rewritten, not four for each of [dict size $points] clocks"
}
set lib_out [open $::env(MODEL) w]
puts -nonewline $lib_out [join $lines \n]
close $lib_out
utl::info FLW 74 "wrote $::env(MODEL)"

# Port arcs
source [file join [file dirname [info script]] view_arcs.tcl]
