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
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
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

# Verdict
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] nets have no parasitics"
}
if {$setup < 0 || $hold < 0} {
  fail "negative slack"
}
puts "PASS"
