# Worst slack through each partition data pin, flat or on the partition's views

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
set flat [expr {$::env(PARTITION_NETLIST) ne ""}]
if {$flat} {
  read_verilog $::env(PARTITION_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes pen_processor]} {
  fail "the top does not link"
}
set partitions [get_cells -filter "ref_name == channel_group" *]
if {[llength $partitions] != 4} {
  fail "the top holds [llength $partitions] partitions, not 4"
}
read_spef $::env(TOP_SPEF)
if {$flat} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
  }
}
set ::clock_tree_built 1

# Port budgets
# The budgets count from the mean clock arrival at the registers, and flat that
# mean would take in the partitions' registers too. The view session records
# the register that sign-off's session picks, and the flat one counts from it.
set sdc $::env(SDC)
if {$flat} {
  set text [read [set handle [open $sdc]]]
  close $handle
  set handle [open $::env(REFERENCE_FILE)]
  set references [read $handle]
  close $handle
  if {[llength $references] == 0} {
    fail "$::env(REFERENCE_FILE) names no reference register"
  }
  foreach {clock pin} $references {
    set pattern "\\\[at_mean_arrival $clock\\\]"
    if {[regsub -all $pattern $text "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" text] == 0} {
      fail "the constraints never call at_mean_arrival $clock"
    }
  }
  if {[regexp {at_mean_arrival} [regsub -all -line {#.*$} $text ""]]} {
    fail "the constraints call at_mean_arrival on a clock that the view session did not record"
  }
  set sdc $::env(OUT).sdc
  set handle [open $sdc w]
  puts -nonewline $handle $text
  close $handle
}
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
if {!$flat} {
  set handle [open $::env(REFERENCE_FILE) w]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock pin
    puts $handle [list $clock $pin]
  }
  close $handle
}

# Worst paths by pin
# With the view, a path into an input pin ends there.
set out [open $::env(OUT) w]
puts $out "pin\tdirection\tsetup\tsetup_from\tsetup_to\thold\thold_from\thold_to"
set pins 0
foreach partition $partitions {
  foreach pin [get_pins [get_full_name $partition]/*] {
    set port [file tail [get_full_name $pin]]
    if {[tcl::mathfunc::max 0 {*}[lmap pattern $::env(SKIP_PORTS) {string match $pattern $port}]]} {
      continue
    }
    set direction [get_property $pin direction]
    set row [list [get_full_name $pin] $direction]
    foreach delay {max min} {
      if {$direction eq "input" && !$flat} {
        set paths [find_timing_paths -to $pin -path_delay $delay -sort_by_slack]
      } else {
        set paths [find_timing_paths -through $pin -path_delay $delay -sort_by_slack]
      }
      if {[llength $paths] == 0} {
        lappend row "" "" ""
      } else {
        set path [lindex $paths 0]
        lappend row [format %.4f [get_property $path slack]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
      }
    }
    puts $out [join $row \t]
    incr pins
  }
}
close $out
puts "$pins pins written to $::env(OUT)"
