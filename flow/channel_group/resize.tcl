# Electrical repair and setup repair on the placed netlist
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(STAGE_IN)

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Slew, capacitance and fanout
# The functional constraints hold scan_en and test_mode constant, and repair
# leaves constant nets alone. We lift the case analysis while repair runs and
# read the constraints again after. The scan enable tree of the stage before
# meets the limits, so repair finds nothing to change on it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints $::env(SDC)

# Setup with ideal clocks
repair_timing -setup -skip_last_gasp

# New cells need their supplies.
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage $::env(STAGE_OUT)
