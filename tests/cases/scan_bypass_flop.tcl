# Partition netlist whose chain 0 skips one flop, so the chain is one flop short

read_db $::env(ODB)
set block [ord::get_db_block]

set chain {}
foreach line [split [string trim [read [open $::env(CHAINS)]]] "\n"] {
  if {[lindex [split $line] 0] == 0} {
    lappend chain [lindex [split $line] 1]
  }
}
set middle [expr {[llength $chain] / 2}]
set skipped [$block findInst [lindex $chain $middle]]
set next [$block findInst [lindex $chain [expr {$middle + 1}]]]
if {$skipped eq "NULL" || $next eq "NULL"} {
  error "chain 0 names flops that the database does not hold"
}

set bypass [[$skipped findITerm SCD] getNet]
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $bypass
puts "[$next getName] now shifts from the net before [$skipped getName]"

write_verilog $::env(NETLIST)
