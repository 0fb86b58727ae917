# Global placement of the top's cells in the band and the south strip
source [file join [file dirname [info script]] setup.tcl]

open_stage

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -skip_io

save_stage
