# Partition floorplan sized from the synthesized netlist
source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_physical
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
prepare_timing

# ABC buffers
# The delay script buffers every wide fanout, and repair does that better once
# cells are placed, so we start from the unbuffered netlist.
remove_buffers

# Cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# Utilization counts standard cells over the core less the SRAM footprints.
# It is planned at 52% once the tree, scan and repair have added their 20%:
#   free area = 1.20 * cell area / 0.52
#   core area = free area + SRAM area
# The core is one SRAM wide plus a margin on each side, through which the
# products rise to the channel and the north pins reach it, and as tall as the
# area needs. Both sizes snap to the site and the row.
set site_width 0.48
set row_height 3.78
set utilization $::env(CORE_UTILIZATION)
set allowance $::env(CELL_ALLOWANCE)
set free_area [expr {$allowance * $cell_area / $utilization}]
set core_area [expr {$free_area + $macro_area}]
set core_width [expr {ceil(($macro_width + 2 * $::env(SIDE_MARGIN)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The margin is whole sites and rows, so that cell pins meet the tracks.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

utl::info FLW 10 [format "cells %.0f um2, SRAMs %.0f um2" $cell_area $macro_area]
utl::info FLW 11 [format "free area %.0f um2 = %.2f * %.0f / %.2f" $free_area $allowance $cell_area $utilization]
utl::info FLW 12 [format "core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
# The kit's own pitches miss the cells' pins, so every signal layer gets
# tracks at the site width (0.48 um) across and at a ninth of the row height
# (0.42 um) along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# Tie cells
# Synthesis leaves one tie cell of each kind, so every constant gets its own.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO

report_design_area
save_stage $::env(STAGE_OUT)
