# Global-route estimates against extraction on a level's worst endpoints

set level $::env(LEVEL)
source [file join [file dirname [info script]] .. $level setup.tcl]
source [file join [file dirname [info script]] eco.tcl]
set work $::env(WORK_DIR)
file mkdir $work
set endpoint_count $::env(ENDPOINT_COUNT)

# Names are looked up exactly, since the brackets of a bus bit would read as
# a pattern.
proc find_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 142 "endpoint $name is not in the netlist"
  }
  return $pin
}

proc endpoint_slack {pin check corner} {
  set paths [find_timing_paths -to $pin -path_delay $check -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 143 "no $check path to [get_full_name $pin] at the $corner corner"
  }
  set worst [lindex $paths 0]
  foreach path [lrange $paths 1 end] {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return [path_times $worst $check]
}

# Slack, launch clock arrival, data path delay and required time of a path.
# A path end has no arrival property, so the times come from its points.
proc path_times {path check} {
  set points [get_property $path points]
  set slack [get_property $path slack]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set required [expr {$check eq "max" ? $arrival + $slack : $arrival - $slack}]
  return [list $slack $launch [expr {$arrival - $launch}] $required]
}

# Wire length of each net, whole and by layer, from the router's CSV report
proc wire_lengths {names route file} {
  report_wire_length -net $names -$route -verbose -file $file
  set lines [split [string trim [read [set handle [open $file]]]] \n]
  close $handle
  set columns [regexp -all -inline {\S+} [lindex $lines 0]]
  set lengths [dict create]
  foreach line [lrange $lines 1 end] {
    # Split on blanks, not as a list, to keep the escapes of bus bits
    set fields [lrange [regexp -all -inline {\S+} $line] 1 end]
    set layers [dict create]
    foreach column [lrange $columns 5 end] value [lrange $fields 4 end] {
      dict set layers [string map {_wl ""} $column] $value
    }
    dict set lengths [lindex $fields 0] [list [lindex $fields 1] $layers]
  }
  return $lengths
}

# Least squares by the normal equations: rows of {y x1 x2 ...}
proc least_squares {rows} {
  set size [expr {[llength [lindex $rows 0]] - 1}]
  for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} {
      set matrix($i,$j) 0.0
    }
  }
  foreach row $rows {
    set y [lindex $row 0]
    set x [lrange $row 1 end]
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) + [lindex $x $i] * [lindex $x $j]}]
      }
      set matrix($i,$size) [expr {$matrix($i,$size) + [lindex $x $i] * $y}]
    }
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs($matrix($i,$column)) > abs($matrix($pivot,$column))} {
        set pivot $i
      }
    }
    if {abs($matrix($pivot,$column)) < 1e-12} {
      utl::error FLW 149 "the capacitance fit is singular in column $column"
    }
    for {set j 0} {$j <= $size} {incr j} {
      lassign [list $matrix($column,$j) $matrix($pivot,$j)] matrix($pivot,$j) matrix($column,$j)
    }
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $column} continue
      set factor [expr {$matrix($i,$column) / $matrix($column,$column)}]
      for {set j $column} {$j <= $size} {incr j} {
        set matrix($i,$j) [expr {$matrix($i,$j) - $factor * $matrix($column,$j)}]
      }
    }
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution [expr {$matrix($i,$size) / $matrix($i,$i)}]
  }
  return $solution
}

proc net_caps {net corner} {
  set scene [sta::find_scene $corner]
  return [list [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]]
}

# Session by step and level
# The estimate step opens the global-route database as the global route stage
# does and routes it again, the extract step opens the detailed-route database
# as the ECO stage does.
if {$::env(STEP) eq "estimate"} {
  if {$level eq "channel_group"} {
    set ::clock_tree_built 1
    open_stage $::env(STAGE_IN)
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
    foreach setting [split $::env(ROUTING_ADJUSTMENTS) ,] {
      lassign [split $setting :] layer adjustment
      set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
  } else {
    open_clocked_stage -placement
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
    set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
    set_global_routing_layer_adjustment Metal4 $::env(ADJUST_UPPER)
    set_global_routing_layer_adjustment Metal5 $::env(ADJUST_UPPER)
  }
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} elseif {$::env(STEP) eq "extract"} {
  if {$level eq "channel_group"} {
    set ::clock_tree_built 1
    open_stage $::env(STAGE_IN)
    set_propagated_clock [all_clocks]
    extract_routed $work/extracted.spef
  } else {
    read_libraries
    read_db $::env(STAGE_IN)
    read_wire_rc
    estimate_parasitics -placement
    extract_routed $work/extracted.spef
    set ::clock_tree_built 1
    read_constraints $::env(SDC)
    unset_case_analysis [get_ports scan_en]
  }
} else {
  utl::error FLW 140 "STEP must be estimate or extract, not $::env(STEP)"
}
report_worst_slack -max
report_worst_slack -min

# Worst endpoints on the estimate
# Setup is taken at the slow corner and hold at the fast one, each endpoint
# once with its worst path, and the nets are those that the data path drives.
if {$::env(STEP) eq "estimate"} {
  set handle [open $::env(ESTIMATE) w]
  set all_nets [dict create]
  foreach {check corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $check -corner $corner -sort_by_slack \
      -group_path_count $endpoint_count -endpoint_path_count 1]
    set nets [dict create]
    set endpoints [dict create]
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      if {[dict exists $endpoints $name]} continue
      if {[dict size $endpoints] == $endpoint_count} break
      dict set endpoints $name 1
      puts $handle [list endpoint $check $corner $name {*}[path_times $path $check]]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq "NULL" || [get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL"} {
          dict set nets [get_full_name $net] $net
        }
      }
    }
    if {[dict size $endpoints] < $endpoint_count} {
      utl::error FLW 141 "only [dict size $endpoints] $check endpoints at the $corner corner, $endpoint_count wanted"
    }
    dict for {name net} $nets {
      puts $handle [list net $check $corner $name {*}[net_caps $net $corner]]
      dict set all_nets $name 1
    }
  }

  # Global-route lengths by layer, the lengths that the estimate is made of
  dict for {name length} [wire_lengths [dict keys $all_nets] global_route $work/global_route_length.csv] {
    puts $handle [list length $name {*}$length]
  }
  close $handle
  utl::info FLW 144 "wrote $::env(ESTIMATE)"
  exit
}

# Endpoints and nets on the extraction
set estimate [split [string trim [read [set handle [open $::env(ESTIMATE)]]]] \n]
close $handle
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]
puts $report "$level: global-route estimate against extraction, worst $endpoint_count endpoints a check"
puts $report "Times in ns. Difference, launch clock, data path and required time are extracted less estimated."

set differences [dict create max {} min {}]
foreach check {max min} {
  puts $report ""
  puts $report [format "%-8s %-72s %9s %9s %10s %8s %8s %8s" [expr {$check eq "max" ? "setup" : "hold"}] endpoint \
    estimated extracted difference launch data required]
  foreach line $estimate {
    lassign $line kind line_check corner name slack launch data required
    if {$kind ne "endpoint" || $line_check ne $check} continue
    lassign [endpoint_slack [find_endpoint $name] $check $corner] extracted extracted_launch extracted_data extracted_required
    set difference [expr {$extracted - $slack}]
    dict lappend differences $check $difference
    puts $report [format "%-8s %-72s %9.3f %9.3f %10.3f %8.3f %8.3f %8.3f" $corner $name $slack $extracted $difference \
      [expr {$extracted_launch - $launch}] [expr {$extracted_data - $data}] [expr {$extracted_required - $required}]]
  }
}

# Slack differences
puts $report ""
puts $report [format "%-6s %-6s %9s %12s %12s %12s" check corner endpoints "mean diff" "worst diff" "best diff"]
foreach {check corner} {max slow min fast} {
  set values [dict get $differences $check]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $report [format "%-6s %-6s %9d %12.3f %12.3f %12.3f" [expr {$check eq "max" ? "setup" : "hold"}] $corner \
    [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Net capacitance by routed length
# A net's length is that of its detailed-route wire. The ratio is of wire
# capacitance only, since the pins are the same cells on both databases
# except for the antenna diodes.
set names {}
foreach line $estimate {
  if {[lindex $line 0] eq "net"} {
    lappend names [lindex $line 3]
  }
}
set routed [wire_lengths [lsort -unique $names] detailed_route $work/routed_length.csv]
set groups {"< 100 um" 0 100 "100-500 um" 100 500 "> 500 um" 500 1e12}
puts $report ""
puts $report [format "%-6s %-11s %6s %13s %13s %9s %9s %9s %9s" check length nets "est wire fF" "ext wire fF" "sum ratio" "mean" "min" "max"]
foreach {check corner} {max slow min fast} {
  set rows [dict create]
  foreach line $estimate {
    lassign $line kind line_check line_corner name estimated_wire estimated_pins
    if {$kind ne "net" || $line_check ne $check} continue
    set net [sta::find_net $name]
    if {$net eq "NULL"} {
      utl::error FLW 145 "net $name is not in the detailed-route database"
    }
    set db_name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $routed $db_name]} {
      utl::error FLW 147 "net $name has no detailed route"
    }
    set length [lindex [dict get $routed $db_name] 0]
    lassign [net_caps $net $corner] extracted_wire extracted_pins
    foreach {label low high} $groups {
      if {$length >= $low && $length < $high} {
        dict lappend rows $label [list $estimated_wire $extracted_wire]
      }
    }
  }
  foreach {label low high} $groups {
    if {![dict exists $rows $label]} {
      puts $report [format "%-6s %-11s %6d" [expr {$check eq "max" ? "setup" : "hold"}] $label 0]
      continue
    }
    set estimated_sum 0.0
    set extracted_sum 0.0
    set ratios {}
    foreach pair [dict get $rows $label] {
      lassign $pair estimated_wire extracted_wire
      set estimated_sum [expr {$estimated_sum + $estimated_wire}]
      set extracted_sum [expr {$extracted_sum + $extracted_wire}]
      if {$estimated_wire > 0} {
        lappend ratios [expr {$extracted_wire / $estimated_wire}]
      }
    }
    if {[llength $ratios] == 0} {
      utl::error FLW 148 "no $label net has estimated wire capacitance"
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$ratios] / max(1, [llength $ratios])}]
    puts $report [format "%-6s %-11s %6d %13.1f %13.1f %9.3f %9.3f %9.3f %9.3f" [expr {$check eq "max" ? "setup" : "hold"}] $label \
      [llength [dict get $rows $label]] [expr {$estimated_sum * 1e15}] [expr {$extracted_sum * 1e15}] \
      [expr {$extracted_sum / max($estimated_sum, 1e-30)}] $mean [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
  }
}
# Capacitance per layer
# Estimated and extracted wire capacitance are each fitted as a constant per
# net plus a capacitance per micron of each layer's global-route length. The
# ratio of the two per-layer figures is the scale that the estimate lacks,
# detours of the detailed route included.
set global_lengths [dict create]
foreach line $estimate {
  if {[lindex $line 0] eq "length"} {
    dict set global_lengths [lindex $line 1] [lindex $line 3]
  }
}
set layers {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set total 0.0
  dict for {name by_layer} $global_lengths {
    if {[dict exists $by_layer $layer]} {
      set total [expr {$total + [dict get $by_layer $layer]}]
    }
  }
  if {$total > 0} {
    lappend layers $layer
  }
}
puts $report ""
puts $report [format "%-6s %-9s %6s %10s %13s %13s %7s" check layer nets "length um" "est fF/um" "ext fF/um" scale]
foreach {check corner} {max slow min fast} {
  set estimated_rows {}
  set extracted_rows {}
  set lengths [dict create]
  set counts [dict create]
  foreach line $estimate {
    lassign $line kind line_check line_corner name estimated_wire
    if {$kind ne "net" || $line_check ne $check} continue
    set net [sta::find_net $name]
    set db_name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $global_lengths $db_name]} {
      utl::error FLW 150 "net $name has no global-route length in $::env(ESTIMATE)"
    }
    set by_layer [dict get $global_lengths $db_name]
    set x [list 1.0]
    foreach layer $layers {
      set length [expr {[dict exists $by_layer $layer] ? [dict get $by_layer $layer] : 0.0}]
      lappend x $length
      dict incr counts $layer [expr {$length > 0}]
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
    }
    lassign [net_caps $net $corner] extracted_wire
    lappend estimated_rows [list [expr {$estimated_wire * 1e15}] {*}$x]
    lappend extracted_rows [list [expr {$extracted_wire * 1e15}] {*}$x]
  }
  set estimated_fit [least_squares $estimated_rows]
  set extracted_fit [least_squares $extracted_rows]
  puts $report [format "%-6s %-9s %6d %10s %13.2f %13.2f %7s" [expr {$check eq "max" ? "setup" : "hold"}] "per net" \
    [llength $estimated_rows] "" [lindex $estimated_fit 0] [lindex $extracted_fit 0] "fF"]
  foreach layer $layers estimated_value [lrange $estimated_fit 1 end] extracted_value [lrange $extracted_fit 1 end] {
    puts $report [format "%-6s %-9s %6d %10.0f %13.5f %13.5f %7.3f" [expr {$check eq "max" ? "setup" : "hold"}] $layer \
      [dict get $counts $layer] [dict get $lengths $layer] $estimated_value $extracted_value [expr {$extracted_value / $estimated_value}]]
  }
}

close $report
utl::info FLW 146 "wrote $::env(REPORT)"
