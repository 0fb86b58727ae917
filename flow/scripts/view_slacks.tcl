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
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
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
