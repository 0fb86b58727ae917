# Fill, supplies and the routed partition's views
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage $::env(STAGE_IN)
set_propagated_clock [all_clocks]

# Fill
# Only plain fill cells, because the kit's decap cells break M1.b.
filler_placement [split $::env(FILL_CELLS) ,]
global_connect
check_placement -verbose

# Views
set out_dir [file dirname $::env(STAGE_OUT)]
save_stage $::env(STAGE_OUT)
write_def $out_dir/final.def
write_verilog $out_dir/final.v
utl::info FLW 62 "wrote $out_dir/final.def and $out_dir/final.v"
