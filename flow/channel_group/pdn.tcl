# Rows around the macros and the partition's power grid
source [file join [file dirname [info script]] setup.tcl]
open_stage $::env(STAGE_IN)

# Rows
# The kit has no tap or endcap cells, so rows are only cut around the macros,
# and the cut halo is the macros' keep-out. A placement blockage would do the
# same, but the placer then counts it against the channel fence.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The TopMetal1 straps are the partition's supply pins. The top reaches them
# from TopMetal2, so they run the full core height.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4. Metal5
# stripes cross them and reach the TopMetal1 straps above. The partial VDD
# pins are only 47 um tall on the pin edge, so the pitch is kept short.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage $::env(STAGE_OUT)
