# Scan flops in place of plain ones, before the power grid
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(STAGE_IN)

# scan_replace crashes on this kit once the grid is built, so it runs here.
# It keeps every register's name, and the stitch after placement connects
# the scan inputs.
set plain_before [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*"]]
scan_replace
set plain_after [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*"]]
set scan_flops [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*"]]
utl::info FLW 20 "replaced [expr {$plain_before - $plain_after}] of $plain_before flops, $scan_flops scan flops"
if {$plain_after > 0} {
  utl::error FLW 21 "$plain_after flops have no scan twin"
}

report_design_area
save_stage $::env(STAGE_OUT)
