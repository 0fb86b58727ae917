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
set_propagated_clock [all_clocks]

# The model gives the view its pins and clock tree arcs, and its port arcs
# are timed again, as for the partition's views
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(MODEL)
utl::info FLW 74 "wrote $::env(MODEL)"
source [file join [file dirname [info script]] view_arcs.tcl]
