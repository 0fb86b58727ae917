# Clock trees at one corner: latency and skew, macro clocks, and the AXI window
source [file join [file dirname [info script]] setup.tcl]

# One corner a session, as sign-off times it
set corner $::env(CORNER)
set kit_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_$kit_corner.lib
foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
read_wire_rc $corner
estimate_parasitics $::env(PARASITICS)
set ::clock_tree_built 1
read_constraints $::env(SDC)

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Network latency counts from the clock's port, so the AXI source latency
# stays out of it.
proc port_arrival {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  set first [lindex [$net getITerms] 0]
  return [arrival [get_pins [[$first getInst] getName]/[[$first getMTerm] getName]]]
}

# Register trees
set lines {}
foreach clock {clk axi_aclk disp_clk} {
  set flops [get_cells [all_registers -clock $clock -edge_triggered -cells] -filter "ref_name=~sg13g2_*"]
  set origin [port_arrival $clock]
  set times {}
  foreach pin [get_pins -of_objects $flops -filter "is_clock==1"] {
    lappend times [expr {[arrival $pin] - $origin}]
  }
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%-8s %-6s %5d registers  latency min %.3f mean %.3f max %.3f  skew %.3f ns" \
    $clock $corner [llength $times] [lindex $times 0] $mean [lindex $times end] \
    [expr {[lindex $times end] - [lindex $times 0]}]]
  set means($clock) $mean
}

# Partition clock pins
# A partition's port flops see the clock at its pin's arrival plus their own
# latency, which the view's session wrote for this corner.
set allowance $::env(PARTITION_INSERTION)
if {$allowance eq "view"} {
  set path [file join $::env(PARTITION_CLOCK_DIR) channel_group_$corner.clock]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {^port_register_latency ([-0-9.eE]+) } $text -> allowance]} {
    error "no port_register_latency in $path"
  }
}
set origin [port_arrival clk]
set misaligned {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name==channel_group"] -filter "name==clk"] {
  set time [expr {[arrival $pin] - $origin}]
  set offset [expr {$time + $allowance - $means(clk)}]
  lappend lines [format "%-30s pin %.3f + port registers %.3f = %.3f ns, %+.3f ns from the core registers' mean" \
    [get_full_name $pin] $time $allowance [expr {$time + $allowance}] $offset]
  if {abs($offset) > $::env(PARTITION_CLOCK_BOUND)} {
    lappend misaligned [get_full_name $pin]
  }
}

# SRAM clocks against their DOUT flops
foreach sram [get_cells -hierarchical -filter "ref_name==$::env(SRAM_MASTER)"] {
  set clock_time [arrival [get_pins [get_full_name $sram]/A_CLK]]
  set earliest 1e9
  foreach dout [get_pins [get_full_name $sram]/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $dout] -filter "direction==input"] {
      set clock_pins [get_pins -of_objects [get_cells -of_objects $load] -filter "is_clock==1"]
      foreach clock_pin $clock_pins {
        set earliest [expr {min($earliest, [arrival $clock_pin])}]
      }
    }
  }
  set verdict [expr {$clock_time <= $earliest ? "ahead of" : "LATE against"}]
  lappend lines [format "%-45s clock %.3f ns, %s its earliest DOUT flop %.3f ns" \
    [get_full_name $sram] $clock_time $verdict $earliest]
}

# Core to AXI hold across the divider's window
foreach lag {0.0 0.6} {
  set_clock_latency -source -early $lag [get_clocks axi_aclk]
  set_clock_latency -source -late $lag [get_clocks axi_aclk]
  foreach {from to} {clk axi_aclk axi_aclk clk} {
    set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    lappend lines "hold $from to $to with axi_aclk $lag ns late: worst slack $slack ns ($corner)"
  }
}

report_clock_skew
if {[llength $misaligned] > 0} {
  lappend lines [format "FAIL %s clocked more than %.2f ns off the core registers' mean (%s)" \
    [join $misaligned ", "] $::env(PARTITION_CLOCK_BOUND) $corner]
}
puts [join $lines \n]
set report [open $::env(REPORT_DIR)/clock_$corner.rpt w]
puts $report [join $lines \n]
close $report
if {[llength $misaligned] > 0} {
  utl::error FLW 92 "[llength $misaligned] partition clock pins out of the [format %.2f $::env(PARTITION_CLOCK_BOUND)] ns bound"
}
