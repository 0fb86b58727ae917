# Lag of axi_aclk behind clk at the ports that flat timing tolerates

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc worst {paths} {
  if {[llength $paths] == 0} {
    return ""
  }
  return [lindex $paths 0]
}

proc set_lag {lag} {
  set_clock_latency -source $lag [get_clocks axi_aclk]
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
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# Parasitics
# As in flat timing, an open driver needs none, so only a driver whose net
# reaches another pin counts.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  fail "no count of unannotated drivers in:\n$annotation"
}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "the unannotated driver $name is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  }
}
if {$unannotated > 0} {
  fail "$unannotated nets have no parasitics"
}

# Constraints
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}
foreach clock {clk axi_aclk} {
  if {[get_clocks -quiet $clock] eq ""} {
    fail "the SDC has no clock $clock"
  }
}

# Slack by clock pair at two lags
# With early and late source latency both at the lag, every path from one
# clock to another moves with the lag at a slope of -1, 0 or +1, so the worst
# path of each pair, check and slope bounds the window.
set step 0.1
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
set groups {}
foreach from $clocks {
  foreach to $clocks {
    foreach check {max min} {
      set_lag 0.0
      set path [worst [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -sort_by_slack]]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set_lag $step
      set moved [get_property [worst [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check -sort_by_slack]] slack]
      set slope [expr {($moved - $slack) / $step}]
      if {abs($slope - round($slope)) > 0.001 || abs(round($slope)) > 1} {
        fail [format "slack from %s to %s (%s) moves by %.4f per ns of lag" $from $to $check $slope]
      }
      set slope [expr {int(round($slope))}]
      puts [format "%-8s to %-8s %s  slack at lag 0 %7.3f ns  slope %+d  %s -> %s" $from $to $check $slack $slope $start $end]
      lappend groups [list $from $to $check $slack $slope $start $end]
    }
  }
}
if {![llength $groups]} {
  fail "no constrained path was found"
}

# Edges
# A path whose slack rises with the lag fails once axi_aclk is earlier than
# minus its slack at lag 0, and one whose slack falls fails beyond its slack.
set early ""
set late ""
foreach group $groups {
  lassign $group from to check slack slope start end
  set name "$from to $to [dict get {max setup min hold} $check], $start to $end"
  if {$slope > 0 && ($early eq "" || -$slack > [lindex $early 0])} {
    set early [list [expr {-$slack}] $name]
  }
  if {$slope < 0 && ($late eq "" || $slack < [lindex $late 0])} {
    set late [list $slack $name]
  }
}
if {$early eq "" || $late eq ""} {
  fail "no path between clk and axi_aclk bounds the window on both sides"
}

# Confirmation at each edge
# Every path of the design counts here, not only the pairs above.
proc design_slack {lag} {
  set_lag $lag
  set setup [get_property [worst [find_timing_paths -path_delay max -sort_by_slack]] slack]
  set hold [get_property [worst [find_timing_paths -path_delay min -sort_by_slack]] slack]
  return [expr {min($setup, $hold)}]
}
set confirmed 1
foreach side {early late} sign {1 -1} {
  set edge [lindex [set $side] 0]
  foreach offset {0.001 -0.001} verdict {pass fail} {
    set lag [expr {$edge + $sign * $offset}]
    set slack [design_slack $lag]
    set seen [expr {$slack >= 0 ? "pass" : "fail"}]
    puts [format "%s edge %.3f ns, lag %.4f ns: worst slack %.4f ns, %s" $side $edge $lag $slack $seen]
    if {$seen ne $verdict} {
      set confirmed 0
    }
  }
}
if {!$confirmed} {
  fail "the design does not pass just inside and fail just outside each edge"
}

# Result
set out [open $::env(OUT) w]
puts $out "early\t[format %.4f [lindex $early 0]]\t[lindex $early 1]"
puts $out "late\t[format %.4f [lindex $late 0]]\t[lindex $late 1]"
close $out
puts [format "tolerated lag %.3f to %.3f ns" [lindex $early 0] [lindex $late 0]]
puts "PASS"
