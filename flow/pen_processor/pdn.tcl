# Top power grid
source [file join [file dirname [info script]] setup.tcl]

open_stage

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal2 straps, which are the top's supply pins, stay at most 5 um wide,
# so the kit's wide-line spacing rule for TopMetal2 never applies. The first
# pair lands in the south band, where it feeds the port buffers under the
# partitions.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch $::env(STRAP_PITCH) -offset 10
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH) -spacing $::env(TM2_SPACING) \
  -pitch $::env(TM2_PITCH) -offset 3
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs
# The kit's grid does not reach the SRAMs' Metal4 supply pins, so Metal5 stripes
# cross them. The pitch puts VDD stripes over both the periphery's VDD! pins
# (the lower third) and the array's VDDARRAY! pins.
define_pdn_grid -macro -name sram -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -spacing 2.2 -pitch 20 -offset 5
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Partitions
# Their supply pins are their own TopMetal1 straps, so we only drop vias to them
# from the TopMetal2 straps above.
define_pdn_grid -macro -name partition -cells channel_group
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

save_stage
