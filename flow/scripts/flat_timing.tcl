# Flat timing of the top with every partition's netlist, in one mode and corner

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc slack_of {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design pen_processor]} {
  fail "the top does not link with the partition's netlist"
}
set partitions [get_cells -filter "ref_name == channel_group" *]
if {[llength $partitions] != 4} {
  fail "the top holds [llength $partitions] partitions, not 4"
}

# Parasitics
# The top's file covers the nets up to the partition pins, and each copy of
# the partition gets the partition's file under its instance name.
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# A driver whose net reaches nothing else, such as an SRAM output that the
# design leaves open, needs no parasitics, so we do not count it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  fail "no count of unannotated drivers in:\n$annotation"
}
set names 0
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  incr names
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "the unannotated driver $name is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
if {$names != $listed + $partial} {
  fail "the annotation report lists $names drivers and counts [expr {$listed + $partial}]"
}
puts "[llength $unannotated] nets without parasitics, [expr {$names - [llength $unannotated]}] open outputs left out"
foreach name [lrange $unannotated 0 9] {
  puts "  no parasitics: $name"
}

# Constraints
# With a clock tree in the netlists the SDC propagates every clock itself.
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}

# Slack
report_checks -path_delay max -group_path_count 5 -format full_clock > $::env(REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock > $::env(REPORT_DIR)/hold.rpt
set setup [slack_of [find_timing_paths -path_delay max -sort_by_slack]]
set hold [slack_of [find_timing_paths -path_delay min -sort_by_slack]]
if {$setup eq "" || $hold eq ""} {
  fail "no constrained path was found"
}
puts [format "worst setup slack %.3f ns, worst hold slack %.3f ns" $setup $hold]
report_tns -max -digits 3
report_tns -min -digits 3

# AXI clock window
# We pin the source latency of axi_aclk to each end of its window in turn and
# show the hold slack of the paths between the two clocks there.
foreach latency {0.0 0.6} {
  set_clock_latency -source $latency [get_clocks axi_aclk]
  foreach {from to} {clk axi_aclk axi_aclk clk} {
    set slack [slack_of [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to]]]
    if {$slack eq ""} {
      puts "axi_aclk $latency ns after clk: no path from $from to $to"
    } else {
      puts [format "axi_aclk %s ns after clk: hold slack %.3f ns from %s to %s" $latency $slack $from $to]
    }
  }
}

# Partition clocks against the core's
# The registers behind each partition's data ports must see the clock within
# the bound of the top's core registers' mean. Path ends go stale once a pin's
# arrival is asked for, so the names are gathered first.
set register_clocks {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  dict set register_clocks [file dirname [get_full_name $pin]] $pin
}
set core_times {}
foreach cell [get_cells [all_registers -clock [get_clocks clk] -edge_triggered -cells] -filter "ref_name=~sg13g2_*"] {
  set name [get_full_name $cell]
  if {![string match u_group* $name] && [dict exists $register_clocks $name]} {
    lappend core_times [get_property [dict get $register_clocks $name] arrival_max_rise]
  }
}
if {[llength $core_times] == 0} {
  fail "no core register on clk was found"
}
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
puts [format "core registers: %d, clock at %.3f to %.3f ns, mean %.3f ns" [llength $core_times] \
  [tcl::mathfunc::min {*}$core_times] [tcl::mathfunc::max {*}$core_times] $core_mean]

set misaligned {}
foreach partition $partitions {
  set group [get_full_name $partition]
  set names {}
  foreach direction {input output} end {endpoint startpoint} {
    set ports {}
    foreach pin [get_pins -filter "direction == $direction" $group/*] {
      set port [file tail [get_full_name $pin]]
      if {![tcl::mathfunc::max 0 {*}[lmap pattern $::env(CLOCK_SKIP_PORTS) {string match $pattern $port}]]} {
        lappend ports $pin
      }
    }
    foreach path [find_timing_paths -through $ports -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend names [file dirname [get_full_name [get_property $path $end]]]
    }
  }
  set times {}
  foreach name [lsort -unique $names] {
    if {[string match $group/* $name] && [dict exists $register_clocks $name]} {
      lappend times [get_property [dict get $register_clocks $name] arrival_max_rise]
    }
  }
  if {[llength $times] == 0} {
    fail "no register behind the data ports of $group was found"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset [expr {$mean - $core_mean}]
  puts [format "%s port registers: %d, clock at %.3f to %.3f ns, mean %.3f ns, %+.3f ns from the core's mean" \
    $group [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $offset]
  if {abs($offset) > $::env(PARTITION_CLOCK_BOUND)} {
    lappend misaligned $group
  }
}

# Verdict
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] nets have no parasitics"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack"
}
if {[llength $misaligned] > 0} {
  fail [format "the port registers of %s are clocked more than %.2f ns off the core's mean" \
    [join $misaligned ", "] $::env(PARTITION_CLOCK_BOUND)]
}
puts "PASS"
