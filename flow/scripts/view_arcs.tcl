# Slew-indexed port arcs of a timing view, from the session's own timing
#
# write_timing_model leaves out the timing derates and takes every arc with an
# ideal transition at the ports. Its check arcs then read the register paths
# behind an input 0.05 times the data and clock path delay too short, and
# neither the clock nor the data transition that a parent drives into a pin
# moves them. We time every port again, derated as the constraints say, over
# a grid of clock and data transitions and of output loads, and
# view_tables.py writes the results into the view as two-dimensional tables.
# Output arcs are taken underated, since the parent derates a view's delay
# arcs like those of any other cell.
#
# Inputs: the session holds the design, its parasitics and its constraints
# with propagated clocks, and view_parasitics the command that loaded those
# parasitics. VIEW_ARCS names the table to write.
if {![info exists view_parasitics]} {
  utl::error FLW 184 "view_arcs.tcl needs view_parasitics, the command that loads the session's parasitics"
}

set arc_clock_slews {0.01 0.1 0.2 0.35 0.5}
set arc_data_slews {0.01 0.1 0.2 0.35 0.5}
set arc_loads {0.001 0.0234 0.039 0.0648 0.108 0.18 0.3}

proc arc_ports {ports} {
  set kept {}
  foreach port $ports {
    if {[get_property $port direction] ne "inout"} {
      lappend kept $port
    }
  }
  return $kept
}

proc clock_pin {clock} {
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

# Clocks with a path from an input or to an output
# A port can reach registers of more than one clock, and each clock gets arcs
# of its own, since the worst path over all of them may come from another
# clock than the one a timing group names.
proc port_clocks {port direction} {
  set clocks {}
  foreach clock [all_clocks] {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -to $clock -path_delay max]
    } else {
      set paths [find_timing_paths -from $clock -to $port -path_delay max]
    }
    if {[llength $paths] > 0} {
      lappend clocks $clock
    }
  }
  return $clocks
}

# Arcs count from the clock edge at the clock port, without uncertainty or
# source latency, which the parent adds
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]
set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set data_inputs [arc_ports [all_inputs -no_clocks]]
set outputs [arc_ports [all_outputs]]

# Unclocked inputs
# The functional constraints hold scan_en by case analysis alone, so it has no
# input delay once that goes. We clock it on the view's first clock, which is
# the partition's only one.
foreach port $data_inputs {
  if {[llength [find_timing_paths -from $port -path_delay max]] == 0} {
    set_input_delay 0 -clock [lindex [all_clocks] 0] $port
  }
}

foreach port $data_inputs {
  set port_clocks([get_full_name $port]) [port_clocks $port input]
}
foreach port $outputs {
  set port_clocks([get_full_name $port]) [port_clocks $port output]
}

set arcs [open $::env(VIEW_ARCS) w]
puts $arcs "pin\tarc\tedge\tclock_slew\tindex\tvalue\tclock_pin"

# Input checks
# A setup arc is the period less the slack and the port's own arrival, a hold
# arc the port's arrival less the slack, each for the worst path from the pin.
# A path search from one port costs a search of its own, which over the
# grid takes hours at the top, so a port that reaches one clock only reads
# its worst slack from the port once the grid's first point has shown that
# figure equal, within 1 ps, to the path search's on every port. Ports that
# reach more than one clock search paths at every point. The port's own
# arrival does not depend on the transitions and is taken at the first point.
proc input_path {port clock edge delay} {
  set paths [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_property [lindex [get_property $path points] 0] arrival]]
}

# The port's worst slack, or nothing where no path starts there
proc input_port_slack {port edge delay} {
  set slack [get_property $port slack_${delay}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return {}
  }
  return $slack
}

set first_point 1
set compared 0
foreach clock_slew $arc_clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $arc_data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      set single [expr {[llength $port_clocks($name)] == 1}]
      foreach {delay arc} {max setup min hold} {
        foreach clock $port_clocks($name) {
          foreach edge {rise fall} {
            set key $name,[get_full_name $clock],$edge,$delay
            if {$first_point || !$single} {
              set found [input_path $port $clock $edge $delay]
              if {$first_point} {
                set start_arrival($key) [lindex $found 1]
              }
              if {$first_point && $single} {
                set fast [input_port_slack $port $edge $delay]
                if {($fast eq "") != ([llength $found] == 0) \
                    || ([llength $found] && abs($fast - [lindex $found 0]) > 0.001)} {
                  utl::error FLW 181 "$name $edge $delay: the port's worst slack reads '$fast', the path search '[lindex $found 0]'"
                }
                incr compared
              }
              if {[llength $found] == 0} continue
              set slack [lindex $found 0]
            } else {
              if {$start_arrival($key) eq ""} continue
              set slack [input_port_slack $port $edge $delay]
              if {$slack eq ""} {
                utl::error FLW 182 "$name $edge $delay has a path at the first point of the grid and none at $clock_slew / $data_slew ns"
              }
            }
            set start $start_arrival($key)
            set period [get_property $clock period]
            if {$arc eq "setup"} {
              set value [expr {$period - $slack - $start}]
            } else {
              set value [expr {$start - $slack}]
            }
            puts $arcs [join [list $name $arc $edge $clock_slew $data_slew [format %.5f $value] [clock_pin $clock]] \t]
          }
        }
      }
    }
    set first_point 0
  }
}
utl::info FLW 183 "the port's worst slack equals the path search's on $compared port, edge and check pairs"
set_input_transition 0 $data_inputs

# Output delays
# Arrival at the port from the clock edge at the clock port, underated, and
# the transition at the port.
foreach kind {-early -late} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate $kind 1.0 $type
  }
}
# The timer reduces each net's parasitics once, with the port's load of that
# moment, and keeps the reduction when set_load changes the load: in a run
# of 2026-12-27 on the partition, a port timed first at 0.001 pF and then at
# 0.0648 pF read its arrival 79 ps early and its transition 106 ps fast
# against a session that timed 0.0648 pF first. The parasitics are therefore
# loaded again after each change of load.
foreach load $arc_loads {
  set_load $load $outputs
  eval $view_parasitics
  foreach clock_slew $arc_clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
      set name [get_full_name $port]
      foreach clock $port_clocks($name) {
        foreach edge {rise fall} {
          foreach delay {max min} {
            set paths [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay -sort_by_slack -group_path_count 1]
            set slew [get_property $port slew_${delay}_$edge]
            puts $arcs [join [list $name slew_$delay $edge $clock_slew $load [format %.5f $slew] [clock_pin $clock]] \t]
            if {[llength $paths] == 0} continue
            set path [lindex $paths 0]
            set value [get_property [lindex [get_property $path points] end] arrival]
            puts $arcs [join [list $name delay_$delay $edge $clock_slew $load [format %.5f $value] [clock_pin $clock]] \t]
          }
        }
      }
    }
  }
}
close $arcs
utl::info FLW 43 "wrote the port arcs to $::env(VIEW_ARCS)"
