# Worst slack at each port of the top: flat, on its hand-off view, or only the budget registers

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} handle]} {
    fail "cannot read $path"
  }
  set text [read $handle]
  close $handle
  return $text
}

set mode $::env(MODE)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Netlist and parasitics
# The reference session reads the top on its partition views, as sign-off
# times it, the flat one the partitions' netlists and SPEF beside the top's.
if {$mode eq "view"} {
  read_verilog $::env(WRAPPER)
  if {![link_design -no_black_boxes pen_processor_wrapper]} {
    fail "the wrapper does not link"
  }
} else {
  if {$mode eq "flat"} {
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
  if {$mode eq "flat"} {
    foreach partition $partitions {
      read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
  }
}

# Budgets
# Flat, the mean arrival would also count the partitions' own registers, so
# the budgets name the register that the top on its partition views picks.
# The view has no register to name. Its budgets count from the clock edge at
# the port, so each delay is moved by that register's arrival in the flat
# session, less the source latency that the port clock adds again.
set text [read_text $::env(SDC)]
set references {}
if {$mode ne "reference"} {
  set references [read_text $::env(REFERENCE_FILE)]
  if {[llength $references] == 0} {
    fail "$::env(REFERENCE_FILE) names no register"
  }
  foreach {clock pin} $references {
    if {$mode eq "flat"} {
      set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    } else {
      set words "\[list -clock $clock\]"
    }
    set count [regsub -all "\\\[at_mean_arrival $clock\\\]" $text $words text]
    if {$count == 0} {
      fail "the constraints never call at_mean_arrival $clock"
    }
  }
}
if {[regexp {at_mean_arrival\s+(\S+)} $text -> clock]} {
  if {$mode ne "reference"} {
    fail "no register for the budgets of $clock"
  }
}

if {$mode eq "view"} {
  foreach {clock side time} [read_text $::env(ARRIVAL_FILE)] {
    set ::arrival($clock,$side) $time
  }
  foreach command {set_input_delay set_output_delay set_clock_latency} {
    rename $command ::topview::$command
  }

  # Source latency as the constraints set it
  proc set_clock_latency {args} {
    if {[lsearch -exact $args -source] >= 0} {
      set sides [lmap word $args {expr {$word in {-early -late} ? [string range $word 1 end] : [continue]}}]
      if {[llength $sides] == 0} {
        set sides {early late}
      }
      set value [lindex $args end-1]
      foreach clock [get_clocks [lindex $args end]] {
        foreach side $sides {
          set ::source_latency([get_name $clock],$side) $value
        }
      }
    }
    ::topview::set_clock_latency {*}$args
  }

  # A budget is moved by the flat arrival at its register, late for -max
  # and early for -min, less the source latency of the same side. Flat, STA
  # counts the register's arrival without its own source latency and adds
  # that of the launch or capture clock, as the view's port clock does.
  proc budget {command args} {
    set clock ""
    set sides {}
    set words {}
    set values {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { set clock [get_name [get_clocks [lindex $args [incr index]]]] }
        -max - -min { lappend sides [string range $word 1 end] }
        -reference_pin { fail "$command names a reference pin in the view" }
        default {
          if {[string is double -strict $word] && [llength $values] == 0} {
            lappend values $word
          } else {
            lappend words $word
          }
        }
      }
    }
    if {$clock eq "" || [llength $values] != 1} {
      fail "cannot read the budget $command $args"
    }
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    foreach side $sides {
      if {![info exists ::arrival($clock,$side)]} {
        fail "no $side arrival of $clock"
      }
      set latency [expr {$side eq "max" ? "late" : "early"}]
      set source 0.0
      if {[info exists ::source_latency($clock,$latency)]} {
        set source $::source_latency($clock,$latency)
      }
      set shift [expr {$::arrival($clock,$side) - $source}]
      set value [expr {$command eq "set_input_delay" ? $values + $shift : $values - $shift}]
      ::topview::$command -clock $clock -$side $value {*}$words
    }
  }
  proc set_input_delay {args} { budget set_input_delay {*}$args }
  proc set_output_delay {args} { budget set_output_delay {*}$args }
}

set sdc $::env(OUT).sdc
set handle [open $sdc w]
puts -nonewline $handle $text
close $handle
# The budget helper propagates the clocks itself once the tree is built.
if {$mode eq "reference"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# Reference registers
if {$mode eq "reference"} {
  set handle [open $::env(REFERENCE_FILE) w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $handle [list $clock $pin]
  }
  close $handle
  if {[array size ::clock_arrival::chosen] == 0} {
    fail "the constraints picked no register"
  }
  puts "[array size ::clock_arrival::chosen] reference registers written to $::env(REFERENCE_FILE)"
  exit 0
}

# Clock arrival at the budget registers
if {$mode eq "flat"} {
  sta::worst_slack_cmd max
  set handle [open $::env(ARRIVAL_FILE) w]
  foreach {clock pin} $references {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach side {max min} {
      set arrival ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} continue
        set time [$path arrival]
        set arrival [expr {$arrival eq "" ? $time : [tcl::mathfunc::$side $arrival $time]}]
      }
      $paths finish
      if {$arrival eq ""} {
        fail "no $side arrival of $clock at $pin"
      }
      puts $handle "$clock $side [format %.5f [sta::time_sta_ui $arrival]]"
    }
  }
  close $handle
}

# Worst paths by port
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set out [open $::env(OUT) w]
puts $out "port\tdirection\tsetup\tsetup_clock\thold\thold_clock"
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  set row [list $name $direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -sort_by_slack -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -sort_by_slack -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      lappend row "" ""
    } else {
      set path [lindex $paths 0]
      set clock [get_property $path endpoint_clock]
      lappend row [format %.4f [get_property $path slack]] [expr {$clock eq "" ? "" : [get_full_name $clock]}]
    }
  }
  puts $out [join $row \t]
  incr ports
}
close $out
puts "$ports ports written to $::env(OUT)"

# Full reports at the ports that REPORT_PORTS names, to find a difference
if {[info exists ::env(REPORT_PORTS)]} {
  foreach port $::env(REPORT_PORTS) {
    foreach delay {max min} {
      if {[get_property [get_ports $port] direction] eq "input"} {
        report_checks -from [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 4
      } else {
        report_checks -to [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 4
      }
    }
  }
}
