# Placed-design checks: constraints, macros and supplies
source [file join [file dirname [info script]] setup.tcl]

# The SDC is read with every name checked, so a constraint that matches
# nothing stops here.
open_stage $::env(STAGE_IN)
set failures {}

# Constrained endpoints
utl::redirectStringBegin
check_setup -verbose
set setup_report [string trim [utl::redirectStringEnd]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup in $::env(MODE) mode is not clean"
}

# Macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "$name is off the manufacturing grid at $x $y"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "[$first getName] overlaps [$second getName]"
    }
  }
}
utl::info FLW 30 "checked [llength $macros] macros"

# Legal placement around the macros
# The database is globally placed, so we legalize a copy in this session.
join_fences
if {[catch {detailed_placement} message]} {
  lappend failures "legalization failed: $message"
} else {
  utl::redirectStringBegin
  set status [catch {check_placement -verbose} message]
  set placement_report [string trim [utl::redirectStringEnd]]
  if {$status} {
    puts $placement_report
    lappend failures "cells cannot be placed legally: $message"
  }
}

# Supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid of $net: $message"
  }
}

if {[llength $failures] > 0} {
  utl::error FLW 31 "[llength $failures] checks failed:\n[join $failures \n]"
}
utl::info FLW 32 "every check passed in $::env(MODE) mode"
