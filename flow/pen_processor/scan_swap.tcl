# Scan flops in place of the top's plain flops
source [file join [file dirname [info script]] setup.tcl]

open_stage

# The swap must come before the power grid, since scan_replace crashes on a
# database that has one. The chains are stitched after global placement.
scan_replace

save_stage
