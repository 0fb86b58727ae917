# Libraries, constraints and parasitics shared by the partition's stages

set_thread_count $::env(THREADS)

proc read_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach lib $::env(MACRO_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(MACRO_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# STA only warns when an SDC names an object that does not exist, and such a
# constraint then silently constrains nothing. We stop the stage instead.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set status [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$status} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set misses [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $misses] > 0} {
    utl::error FLW 2 "$sdc names objects that do not exist:\n[join $misses \n]"
  }
}

# Constraints, wire parasitics and the cells that repair may not pick
proc prepare_timing {} {
  read_constraints $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [split [string trim [read [open $::env(KIT_DIR)/dont_use.txt]]]]
}

proc open_stage {odb} {
  read_libraries
  read_db $odb
  prepare_timing
}

proc save_stage {odb} {
  write_db $odb
  utl::info FLW 3 "wrote $odb"
}

# Repair buffers join no fence, and legalization would push those that
# placement put inside a fence out of it, hundreds of microns from their
# loads. Each such cell joins the fence that it stands in.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    set group [lindex $groups 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
          continue
        }
        set bounds [$inst getBBox]
        set x [expr {([$bounds xMin] + [$bounds xMax]) / 2}]
        set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  utl::info FLW 4 "$joined cells joined the fence they stand in"
}
