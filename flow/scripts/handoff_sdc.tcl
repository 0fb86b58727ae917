# Stand-alone SDC of one mode, written from the routed level with its clock trees

set_thread_count $::env(THREADS)

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# With the tree built, each port budget hangs on the register nearest the
# mean clock arrival at all three corners, as sign-off reads it, and the
# written file names that register's clock pin.
set ::clock_tree_built 1

# STA only warns about an object that does not exist, and the constraint on
# it is then lost, so we stop instead.
utl::teeStringBegin
set status [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$status} {
  utl::error FLW 76 "reading $::env(SDC) failed: $message"
}
if {[regexp -line {^.*(?:not found|no valid objects).*$} $log miss]} {
  utl::error FLW 77 "$::env(SDC) names an object that does not exist: $miss"
}

write_sdc -no_timestamp -digits 4 $::env(OUT)
utl::info FLW 75 "wrote $::env(OUT)"
