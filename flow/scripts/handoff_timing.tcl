# Time one level from its hand-off set alone
#
# Reads the hand-off physical netlist, the hand-off SPEF of one corner and the
# hand-off SDC of one mode, with the kit's Liberty of that corner (and, for the
# top, the partition's hand-off view), as a chip team would. Fails where the
# design does not link, where a driver with a load has no parasitics or only
# some, or where setup or hold slack is negative.
#
# Environment: LIBS, NETLIST, TOP, SPEF, SDC, LABEL, and SUPPLIES, the supply
# ports of the physical netlist, which carry no parasitics.
# The physical netlist is read because the SPEF holds the antenna diodes' pins,
# which the logical netlist leaves out. Its supply connections have no Liberty
# pins, and OpenSTA warns of each (Warning 201); those warnings are dropped by
# the caller.

proc fail {message} {
  puts "FAIL $::env(LABEL): $message"
  exit 1
}

foreach lib $::env(LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "reading $lib: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
  fail "reading $::env(NETLIST): $message"
}
if {![link_design $::env(TOP)]} {
  fail "$::env(TOP) does not link"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "reading $::env(SPEF): $message"
}

# Parasitics: every driver that has a load must be annotated in full
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  fail "no count of unannotated drivers in:\n$annotation"
}
if {$partial != 0} {
  fail "$partial drivers are only partly annotated"
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[lsearch -exact $::env(SUPPLIES) $name] >= 0} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "the unannotated driver $name is not found"
  }
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "  no parasitics on a loaded net: $name"
    incr loaded
  }
}
if {$loaded != 0} {
  fail "$loaded drivers with a load have no parasitics"
}
puts "parasitics: $listed drivers without a load left out, 0 partly annotated"

if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}
# find_timing_paths crashes OpenSTA on these designs after the annotation
# report; worst_slack does not. It gives a huge value where nothing is timed.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup > 1e6 || $hold > 1e6} {
  fail "no constrained path was found (setup $setup, hold $hold)"
}
puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $::env(LABEL) $setup $hold]
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay [expr {$setup < 0 ? "max" : "min"}] -format full_clock
  fail [format "negative slack (setup %.3f ns, hold %.3f ns)" $setup $hold]
}
puts "PASS $::env(LABEL)"
