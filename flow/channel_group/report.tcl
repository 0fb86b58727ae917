# Placed partition: constraints, timing and utilization
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(STAGE_IN)
set reports $::env(REPORT_DIR)
estimate_parasitics -placement

# Constraints
check_setup -verbose

# Setup at the slow corner
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 \
  -fields {slew cap fanout input_pins} -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -format end > $reports/setup_slow_endpoints.rpt
report_checks -path_delay max -corner slow -digits 3 -fields {slew cap fanout input_pins}
report_worst_slack -max
report_tns

# Hold at the fast corner, before the tree and hold repair
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/hold_fast.rpt
report_worst_slack -min

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Utilization
# We count standard cells over the core less the SRAM footprints. The figure
# that sign-off prints counts the macros in both.
report_design_area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set ours [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set tools [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
utl::info FLW 40 [format "%d cells, %.0f um2, core %.0f um2, SRAMs %.0f um2" $cells $cell_area $core_area $macro_area]
utl::info FLW 41 [format "utilization %.1f%% (cells over core less SRAMs), %.1f%% with the SRAMs" $ours $tools]
set summary [open $reports/utilization.txt w]
puts $summary [format "cells %d\ncell_area_um2 %.0f\ncore_area_um2 %.0f\nsram_area_um2 %.0f\nutilization_pct %.1f\nutilization_with_srams_pct %.1f" \
  $cells $cell_area $core_area $macro_area $ours $tools]
close $summary
