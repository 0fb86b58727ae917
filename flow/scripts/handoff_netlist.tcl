# Final netlists of a routed level, with and without the physical cells

set_thread_count $::env(THREADS)
read_db $::env(ODB)

write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
utl::info FLW 71 "wrote $::env(PHYSICAL_NETLIST)"

# Physical-only masters
# Fill, decap, tap and antenna cells carry no logic. We name them by LEF
# class and, for the kit's decaps, which are CLASS CORE SPACER like the fill,
# by name as well.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set name [$master getName]
    if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
        || [regexp {(^|_)(fill|decap|tap|antenna)} $name]} {
      lappend physical $name
    }
  }
}

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
dict for {name count} $counts {
  utl::info FLW 72 "removed from the logical netlist: $count $name"
}

write_verilog -remove_cells $physical $::env(LOGICAL_NETLIST)
utl::info FLW 73 "wrote $::env(LOGICAL_NETLIST)"
