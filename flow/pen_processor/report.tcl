# Placed top: timing in one mode, electrical checks and area
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The report holds the mode's own case analysis, as sign-off does.
read_libraries
read_db $::env(STAGE_IN)
read_constraints $::env(SDC)
read_wire_rc
estimate_parasitics -placement

# Timing
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/$mode.setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report_dir/$mode.setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 > $report_dir/$mode.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$mode.electrical.rpt
check_setup -verbose > $report_dir/$mode.check_setup.rpt

# Summary
foreach clock {clk axi_aclk disp_clk} {
  set path [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  if {[llength $path] == 0} {
    utl::error FLW 60 "no setup path in group $clock"
  }
  utl::info FLW 61 [format "%s %s worst setup slack %.3f ns" $mode $clock [get_property [lindex $path 0] slack]]
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
