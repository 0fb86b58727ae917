# Clock tree and timing repair at both corners
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
open_stage $::env(STAGE_IN)

# Tree
# Liberty's fanout limit of 8 holds on the clock too, so leaf clusters stay at
# 8 sinks, and without the 16x buffers the tree is built from sg13g2_buf_8 down.
clock_tree_synthesis \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets

# Clock entry
# The tree builder puts the root buffer amid the sinks, some 450 um from the
# clock pin, and a parent's timing view can only carry that wire as a lumped
# pin load. Timed so, the partition's clock came 0.04 ns late at slow against
# flat timing. Every buffer on the port's net moves next to the pin, so that
# the pin drives short wires only and the long one hangs behind a buffer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set inset [expr {10 * $micron}]
set entry_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
set entry_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
foreach iterm [[$clock_port getNet] getITerms] {
  set buffer [$iterm getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    utl::error FLW 56 "the clock port drives [$buffer getName], which is no buffer"
  }
  $buffer setLocation $entry_x $entry_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 57 "moved [$buffer getName] to the clock pin"
}

# Port budgets against the built tree
# The SDC measures the registers' mean clock arrival once the tree exists and
# moves every port delay onto it. A session may read it so only once, since
# OpenSTA can't replace an input delay that has a reference pin.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

join_fences
detailed_placement
estimate_parasitics -placement
report_clock_tree_figures "after the tree"

# SRAM clock lead
# The tree builder balances the SRAM clock pins to the registers through a
# chain of delay buffers, and that left one SRAM clocked after some of its DOUT
# flops. We take buffers out of the chain until each SRAM clock leads its DOUT
# flops by SRAM_CLOCK_LEAD at both corners. They go from the chain's tree end,
# so that the SRAM pins keep their short net from the last buffer; a long net
# there broke the antenna rule at the pins, where no diode fits.
set block [ord::get_db_block]
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $macro]
  while {[tcl::mathfunc::max {*}[dict values [sram_clock_lags $name A]]] > -$::env(SRAM_CLOCK_LEAD)} {
    set buffer [[[$block findNet [get_full_name [[get_pins $name/A_CLK] net]]] getFirstOutput] getInst]
    while {1} {
      set input_net [[$buffer findITerm A] getNet]
      set upstream [$input_net getFirstOutput]
      if {$upstream eq "NULL" || [$input_net getITermCount] != 2
          || ![string match sg13g2_buf_* [[[$upstream getInst] getMaster] getName]]} {
        break
      }
      set buffer [$upstream getInst]
    }
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      utl::error FLW 52 "$name/A_CLK leads its DOUT flops by too little, and [$buffer getName] can't be taken out"
    }
    set output_net [[$buffer findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    utl::info FLW 53 "took [$buffer getName] out of the clock of $name"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
  }
}
report_clock_tree_figures "with the SRAM clocks ahead"

# Wide clock nets
# On the gated trees of fewer than about 200 sinks the builder forms no sink
# clusters, and left buffers driving 16 lower buffers, or leaves whose 8 flops
# lie 670 um apart with 180 ps of clock slew at the typical corner. We split
# each such net's loads into groups along its longer side, each at most the
# cluster size and, for register leaves, CLOCK_LEAF_SPAN wide, and drive every
# group but the first from a copy of the buffer on the same input net. No level
# is added, so the skew stays as built.
set span_limit [expr {round($::env(CLOCK_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set splits 0
for {set pass 0} {$pass < 4} {incr pass} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
      }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$leaf && $width + $height > $span_limit}]
    if {[llength $sinks] <= $::env(CTS_CLUSTER_SIZE) && !$wide} {
      continue
    }

    set axis [expr {$width >= $height ? 1 : 2}]
    set groups {}
    set group {}
    foreach sink [lsort -integer -index $axis $sinks] {
      set trial [linsert $group end $sink]
      set trial_xs [lmap item $trial {lindex $item 1}]
      set trial_ys [lmap item $trial {lindex $item 2}]
      set trial_span [expr {[tcl::mathfunc::max {*}$trial_xs] - [tcl::mathfunc::min {*}$trial_xs] \
        + [tcl::mathfunc::max {*}$trial_ys] - [tcl::mathfunc::min {*}$trial_ys]}]
      if {[llength $group] > 0 && ([llength $trial] > $::env(CTS_CLUSTER_SIZE) || ($leaf && $trial_span > $span_limit))} {
        lappend groups $group
        set group [list $sink]
      } else {
        set group $trial
      }
    }
    lappend groups $group
    if {[llength $groups] < 2} {
      continue
    }

    set input_net [[$buffer findITerm A] getNet]
    set index 0
    foreach group $groups {
      set x [expr {round([mean [lmap item $group {lindex $item 1}]])}]
      set y [expr {round([mean [lmap item $group {lindex $item 2}]])}]
      if {$index == 0} {
        $buffer setLocation $x $y
      } else {
        incr splits
        set copy [odb::dbInst_create $block [$buffer getMaster] "clock_split_$splits"]
        set copy_net [odb::dbNet_create $block "clock_split_net_$splits"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input_net
        [$copy findITerm X] connect $copy_net
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
      }
      incr index
    }
    set changed 1
  }
  if {!$changed} {
    break
  }
}
global_connect
utl::info FLW 54 "split wide clock nets with $splits buffer copies"
estimate_parasitics -placement
report_clock_tree_figures "with wide nets split"
report_worst_slack -max
report_worst_slack -min

# SRAM input drivers
# Extraction found up to 76 fF of coupling on short nets into the SRAM pins,
# which gave a 1x buffer 0.76 ns of slew against the pins' limit of 0.595 ns,
# where the flow's estimate saw a third of that load. Every 1x buffer that
# drives an SRAM input becomes a 2x one ahead of repair, so that hold repair
# sees the faster paths. Inserting a buffer at each pin crowded the channel to
# 872 overflows at global route, and 4x drivers sped the SRAM hold paths up so
# much that hold repair after global route cost 0.28 ns of setup.
set resized 0
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach iterm [[$block findInst [get_full_name $macro]] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_1$} [[[$driver getInst] getMaster] getName]]} {
      replace_cell [get_cells [[$driver getInst] getName]] sg13g2_buf_2
      incr resized
    }
  }
}
utl::info FLW 55 "made $resized SRAM input drivers 2x"
estimate_parasitics -placement

# Electrical and setup repair
# The kit's Liberty allows slews of over a nanosecond, and repair left chains
# of 1x buffers with 1.3 ns slews on the nets that cross the partition, which
# missed setup by 0.7 ns once extracted. Repair holds every net to
# MAX_TRANSITION, in this session only.
set_max_transition $::env(MAX_TRANSITION) [current_design]
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 100

# Hold in both modes
# Shift paths differ from functional ones only in the scan inputs and in the
# open clock gates, and hold does not depend on the period. We lift the case
# analysis on the test pins, so that one hold repair covers both modes, and
# put it back for the setup check that follows.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -skip_last_gasp

join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree_figures "after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage $::env(STAGE_OUT)
