# Netlist and estimated parasitics of a placed or routed level

read_db $::env(ODB)
write_verilog $::env(NETLIST)
utl::info FLW 60 "wrote $::env(NETLIST)"

# Placement parasitics
# They stand in for extracted ones until sign-off writes its SPEF. One corner
# is enough, because the kit's wire figures do not change with the corner.
if {$::env(SPEF) ne ""} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
  utl::info FLW 61 "wrote $::env(SPEF)"
}
