# Clock trees, then repair against the propagated clocks
source [file join [file dirname [info script]] setup.tcl]

open_stage
set block [ord::get_db_block]

# Macro clocks off the tree
# The tree builder puts SRAMs and partitions on one macro tree and balances it
# by the partitions' insertion delay, which clocked the SRAMs far ahead of
# their DOUT flops. We take both kinds off the net and give each its own tap
# once the register tree stands.
set sram_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SRAM_MASTER)} {
    set iterm [$inst findITerm A_CLK]
    lappend sram_pins $iterm
    $iterm disconnect
  } elseif {$master eq "channel_group"} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# Tree build
# The kit's fanout limit of 8 binds the clock nets too, so clusters hold at
# most 8 sinks.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree queries
# Times are late arrivals at the worst corner, which is the slow one.
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc register_latency {clock} {
  set times {}
  set flops [get_cells [all_registers -clock $clock -edge_triggered -cells] -filter "ref_name=~sg13g2_*"]
  foreach pin [get_pins -of_objects $flops -filter "is_clock==1"] {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && $time > -1e6} {
      lappend times $time
    }
  }
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set root_pin [[[lindex [$root getITerms] 0] getInst] getName]/A
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [arrival $root_pin]}]
}

# The nets above a clock net, leaf first, up to the clock port. A clock gate
# ends the walk's gated part, so that a tap never lands behind a gate.
proc nets_above {net} {
  set found {}
  while {$net ne "NULL"} {
    lappend found $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set found {}
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return $found
}

proc place_tap {name pin_name} {
  set iterm [[ord::get_db_block] findITerm $pin_name]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell $::env(CTS_TAP_BUFFER) -load_pins [get_pins $pin_name] \
    -buffer_name clock_tap_$name -net_name clock_tap_$name \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]]
  return [sta::sta_to_db_inst $buffer]
}

# Moves the tap buffer's input to each candidate net and keeps the one whose
# arrival at the sink scores best: closest to the target, or with latest set,
# the latest arrival that is not after the target. The buffer stands at the
# candidate's driver, so that the long wire hangs on the tap's output. Hung on
# the tree net instead, it slowed the whole tree, and the estimate of its
# delay was 0.4 ns over the extracted one.
proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getITerms] 0]
  }
  return [[$driver getInst] getLocation]
}

proc choose_tap {tap sink_pin candidates target rule} {
  set input [$tap findITerm A]
  set best ""
  set best_score 1e9
  foreach net $candidates {
    $input disconnect
    $input connect $net
    $tap setLocation {*}[driver_location $net]
    estimate_parasitics -placement
    set time [arrival $sink_pin]
    if {$rule eq "latest"} {
      set score [expr {$time <= $target ? $target - $time : 1e6 + $time - $target}]
    } else {
      set score [expr {abs($time - $target)}]
    }
    if {$score < $best_score} {
      set best $net
      set best_score $score
      set best_time $time
    }
  }
  $input disconnect
  $input connect $best
  $tap setLocation {*}[driver_location $best]
  estimate_parasitics -placement
  utl::info FLW 82 [format "%s on %s, clock at %.3f ns for a target of %.3f ns" \
    $sink_pin [$best getName] $best_time $target]
}

set core_latency [register_latency clk]
utl::info FLW 81 [format "core registers' mean clock latency %.3f ns" $core_latency]

# Partition insertion delay
# A partition's port flops see the clock their own latency after its pin, so
# the pin must be reached that much before the top's flops.
set partition_insertion $::env(PARTITION_INSERTION)
if {$partition_insertion eq "view"} {
  set path [file join $::env(PARTITION_CLOCK_DIR) channel_group_slow.clock]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {^port_register_latency ([-0-9.eE]+) } $text -> partition_insertion]} {
    utl::error FLW 85 "no port_register_latency in $path"
  }
}
utl::info FLW 86 "partition insertion delay allowed for: $partition_insertion ns"

# Partition trunks
# The partition pins lie 0.7 to 2.4 mm from the clock port, and a tap on the
# register tree reached them 0.1 to 1.0 ns off the registers. Each pin gets a
# buffered trunk of its own from the port instead. The register tree's root is
# then delayed until the slowest trunk plus the partition's insertion delay
# meets the registers' mean arrival, and each nearer trunk gets delay buffers
# at its start.
set port [$block findBTerm clk]
set clock_net [$port getNet]
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {[[$port getBBox] xCenter] / double($dbu)}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set trunk_x [expr {$port_x + $::env(TRUNK_PORT_OFFSET)}]
set trunk_start_y [expr {$core_top - $::env(TRUNK_PORT_OFFSET)}]
set step $::env(TRUNK_BUFFER_DISTANCE)

set tree_root_pins {}
foreach load [$clock_net getITerms] {
  lappend tree_root_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
}

# Stations every step along the trunk's path, counted from the partition pin:
# up to the run just above the partitions, across to the column beside the
# port, and up to the port.
proc trunk_stations {pin_x pin_y} {
  set run_y [expr {$pin_y + $::env(TRUNK_RUN_HEIGHT)}]
  set corners [list [list $pin_x $pin_y] [list $pin_x $run_y] [list $::trunk_x $run_y] [list $::trunk_x $::trunk_start_y]]
  set stations {}
  set next $::env(TRUNK_PIN_OFFSET)
  set travelled 0.0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $travelled + $length} {
      set fraction [expr {$length > 0 ? ($next - $travelled) / $length : 0.0}]
      lappend stations [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set next [expr {$next + $::step}]
    }
    set travelled [expr {$travelled + $length}]
  }
  if {$travelled - ($next - $::step) > $::step / 2} {
    lappend stations [list $::trunk_x $::trunk_start_y]
  }
  return $stations
}

# A buffer in front of the given load pins, driven by their present net
proc buffer_ahead {name load_pins x y} {
  set buffer [insert_buffer -buffer_cell $::env(CTS_TAP_BUFFER) -load_pins $load_pins \
    -buffer_name $name -net_name $name -location [list $x $y]]
  return [sta::sta_to_db_inst $buffer]
}

set trunk_heads {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  $iterm connect $clock_net
  estimate_parasitics -placement
  set load [get_pins $name/clk]
  set index 0
  foreach station [trunk_stations [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] {
    set buffer [buffer_ahead clock_trunk_${name}_$index $load {*}$station]
    set load [get_pins [$buffer getName]/A]
    incr index
  }
  dict set trunk_heads $name $load
  utl::info FLW 88 "$name/clk: trunk of $index buffers from the clock port"
}
estimate_parasitics -placement

# Latency from the root net, as register_latency counts it
proc pin_latency {pin_name} {
  set root [[[ord::get_db_block] findBTerm clk] getNet]
  set first [lindex [$root getITerms] 0]
  return [expr {[arrival $pin_name] - [arrival [[$first getInst] getName]/[[$first getMTerm] getName]]}]
}

proc trunk_arrivals {} {
  set times {}
  foreach name [dict keys $::trunk_heads] {
    dict set times $name [pin_latency $name/clk]
  }
  return $times
}

# Root delay
set core_latency [register_latency clk]
set times [trunk_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $times]]
set root_buffers 0
while {$latest + $partition_insertion > $core_latency + $::env(TRUNK_TOLERANCE)} {
  if {[incr root_buffers] > $::env(ROOT_DELAY_MAX_BUFFERS)} {
    utl::error FLW 89 [format "the register tree needs more than %d root buffers to meet the latest trunk" $::env(ROOT_DELAY_MAX_BUFFERS)]
  }
  set buffer [buffer_ahead clock_root_delay_$root_buffers $tree_root_pins $trunk_x $trunk_start_y]
  set tree_root_pins [get_pins [$buffer getName]/A]
  estimate_parasitics -placement
  set core_latency [register_latency clk]
  set latest [tcl::mathfunc::max {*}[dict values [trunk_arrivals]]]
}
utl::info FLW 90 [format "%d root delay buffers: core registers' mean clock latency %.3f ns, latest trunk %.3f ns" \
  $root_buffers $core_latency $latest]

# Trunk delay
set target [expr {$core_latency - $partition_insertion}]
dict for {name head} $trunk_heads {
  set added 0
  while {[pin_latency $name/clk] < $target - $::env(TRUNK_TOLERANCE)} {
    set buffer [buffer_ahead clock_trunk_${name}_delay_$added $head $trunk_x $trunk_start_y]
    set head [get_pins [$buffer getName]/A]
    incr added
    estimate_parasitics -placement
  }
  dict set trunk_heads $name $head
  utl::info FLW 82 [format "%s/clk: %d delay buffers, clock at %.3f ns for a target of %.3f ns" \
    $name $added [pin_latency $name/clk] $target]
}
set core_latency [register_latency clk]

# SRAM taps
# An SRAM's clock must not reach it after any of its DOUT flops, and the later
# it comes within that bound, the more of the cycle the read path keeps. The
# choice is made at the slow corner, and a lead of 18 ps there turned into a
# lag of 27 ps at the fast corner, so the bound keeps SRAM_CLOCK_LEAD in hand.
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set earliest 1e9
  set leaf ""
  foreach dout [$inst getITerms] {
    if {![string match A_DOUT* [[$dout getMTerm] getName]] || [$dout getNet] eq "NULL"} continue
    foreach load [[$dout getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set time [arrival [[$load getInst] getName]/CLK]
      if {$time < $earliest} {
        set earliest $time
        set leaf [$clock_pin getNet]
      }
    }
  }
  if {$leaf eq ""} {
    utl::error FLW 83 "$name has no DOUT flop on a clock net"
  }
  $iterm connect $leaf
  estimate_parasitics -placement
  set tap [place_tap [lindex [split $name /] end-1] $name/A_CLK]
  choose_tap $tap $name/A_CLK [lrange [nets_above $leaf] 1 end] [expr {$earliest - $::env(SRAM_CLOCK_LEAD)}] latest
}

# AXI insertion delay
# The AXI registers sit under one gap of the north edge, so their tree is
# shallower than the core tree. We add buffers at its root until the two mean
# latencies agree within half a buffer's delay.
set axi_root [[$block findBTerm axi_aclk] getNet]
for {set step 0} {$step < $::env(AXI_MAX_ROOT_BUFFERS)} {incr step} {
  set axi_latency [register_latency axi_aclk]
  set missing [expr {$core_latency - $axi_latency}]
  utl::info FLW 84 [format "AXI tree %.3f ns against the core tree's %.3f ns" $axi_latency $core_latency]
  if {$missing < $::env(AXI_BUFFER_DELAY) / 2} break
  insert_buffer -buffer_cell $::env(CTS_TAP_BUFFER) -net [$axi_root getName] -buffer_name axi_clock_delay_$step
  estimate_parasitics -placement
}

# Repair against the built trees
# Port budgets follow the mean arrival at the registers, so the constraints
# are read again once the trees exist.
set ::clock_tree_built 1
read_constraints $::env(SDC)
free_scan_enable
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# test_mode sits under case analysis in every mode. Its loads hang on the
# tree that 8_test_trees planned, port buffer included, and the electrical
# repair sees the tree's nets with the case lifted, as it sees every other
# net; make check-test-trees shows that it leaves them as they are.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# The kit's Liberty allows slews of over a nanosecond. On the last top, single
# o21ai_1 gates drove 360 to 470 um of wire on the worst paths, with 1.3 to
# 1.8 ns of slew once extracted, and their delay moved by 0.5 ns from one
# routing to the next. Repair holds every net to MAX_TRANSITION, in this
# session only.
set_max_transition $::env(MAX_TRANSITION) [current_design]
repair_design -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

save_stage
