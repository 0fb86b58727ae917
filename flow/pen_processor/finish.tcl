# Fill, supply connections and the final views
source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_db $::env(STAGE_IN)

# Decap cells placed after routing can break Metal1 spacing to the wires, so
# only plain fill goes in here.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
write_def $::env(FINAL_DEF)
write_verilog -remove_cells $::env(FILL_CELLS) $::env(FINAL_NETLIST)
utl::info FLW 95 "wrote $::env(FINAL_DEF) and $::env(FINAL_NETLIST)"
