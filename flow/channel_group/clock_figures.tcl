# Clock arrivals at registers and SRAM pins

# Latest rising clock arrival at a pin, in ns, for each corner
proc clock_arrivals {pin} {
  sta::worst_slack_cmd max
  set arrivals {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
      dict set arrivals $corner [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock arrival at an SRAM port less that at the earliest flop behind its
# DOUT pins, for each corner, or nothing for a port whose outputs are unused
proc sram_clock_lags {macro port} {
  set nets {}
  foreach pin [get_pins -quiet $macro/${port}_DOUT*] {
    if {[$pin net] ne "NULL"} {
      lappend nets [$pin net]
    }
  }
  if {[llength $nets] == 0} {
    return {}
  }
  set flop_times {}
  foreach flop [get_cells -of_objects [get_pins -of_objects $nets -filter "direction == input"]] {
    dict for {corner time} [clock_arrivals [get_pins [get_full_name $flop]/CLK]] {
      dict lappend flop_times $corner $time
    }
  }
  set lags {}
  dict for {corner time} [clock_arrivals [get_pins $macro/${port}_CLK]] {
    dict set lags $corner [expr {$time - [tcl::mathfunc::min {*}[dict get $flop_times $corner]]}]
  }
  return $lags
}

# Insertion delay and its spread at the registers, and each SRAM clock pin
# against the flops that its DOUT pins feed
proc report_clock_tree_figures {title} {
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    set master [[[$pin instance] cell] name]
    if {$master eq "sg13g2_slgcp_1" || [string match RM_IHPSG13_* $master]} {
      continue
    }
    dict for {corner time} [clock_arrivals $pin] {
      dict lappend latencies $corner $time
    }
  }
  foreach corner [dict keys $latencies] {
    set times [dict get $latencies $corner]
    utl::info FLW 50 [format "%s, %s corner: %d registers, insertion delay %.3f to %.3f ns, mean %.3f, spread %.3f" \
      $title $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    report_clock_skew -setup -scenes $corner
  }

  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $macro]
    foreach port {A B} {
      dict for {corner lag} [sram_clock_lags $name $port] {
        utl::info FLW 51 [format "%s, %s corner: %s/%s_CLK %+.3f ns from its earliest DOUT flop" \
          $title $corner $name $port $lag]
      }
    }
  }
}
