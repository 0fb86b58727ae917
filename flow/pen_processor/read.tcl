# Synthesized top with its partitions and SRAMs as macros
source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_constraints $::env(SDC)
read_constraints $::env(SHIFT_SDC)

# ABC buffers
# The delay script buffers every wide fanout, and repair does that better once
# cells are placed, so we start from the unbuffered netlist.
remove_buffers

# Tie cells
# Synthesis leaves one tie cell of each kind, so every constant gets its own.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO

report_design_area
save_stage
