# Legal placement
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(STAGE_IN)

join_fences
detailed_placement
optimize_mirroring

# Repair after legalization
# Legalization moves the buffers that repair dropped over the SRAMs by up to
# 160 um, so we repair once more on the legal placement and legalize the
# few new and resized cells.
estimate_parasitics -placement
report_worst_slack -max
repair_design
repair_timing -setup -skip_last_gasp
join_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
save_stage $::env(STAGE_OUT)
