# Libraries, constraints and parasitics shared by the top's stages

set_thread_count $::env(THREADS)

# Wire parasitics for estimates
# The platform's per-layer values are nominal. Sign-off times the slow corner
# with max RC and the fast one with min RC, about 11% from nominal in
# capacitance, and the top's worst path read 0.4 ns worse extracted and
# scaled than on the flow's nominal estimate. Each corner gets the platform's
# values with its capacitance scaled (WIRE_CAP_SCALE, corner:factor pairs).
# A session with one corner loaded names it, and its only corner takes that
# corner's values. Layers in LAYER_CAP_SCALE get a further factor: the
# platform gives Metal5 0.086 fF/um, and extraction of the routed top found
# about twice that on the long nets that global route puts there.
proc read_wire_rc {{single ""}} {
  set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
  source $platform_rc
  set text [read [set handle [open $platform_rc]]]
  close $handle
  set layer_factors [string map {: " " , " "} $::env(LAYER_CAP_SCALE)]
  set scaled 0
  foreach setting [split $::env(WIRE_CAP_SCALE) ,] {
    lassign [split $setting :] corner factor
    if {$single ne "" && $corner ne $single} continue
    foreach line [split $text \n] {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command capacitance]} continue
      set line_factor $factor
      if {[regexp {\-layer\s+(\S+)} $line -> layer] && [dict exists $layer_factors $layer]} {
        set line_factor [expr {$factor * [dict get $layer_factors $layer]}]
      }
      regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$capacitance * $line_factor}]" line
      if {$single eq ""} {
        eval $line -corner $corner
      } else {
        eval $line
      }
      incr scaled
    }
  }
  if {$scaled == 0} {
    utl::error FLW 5 "no wire capacitance found to scale in $platform_rc"
  }
}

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
# constraint then constrains nothing. We stop the stage instead.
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

# The stages time the functional constraints with scan_en free, so that hold
# repair also sees the shift paths. test_mode stays low: its reset bypass is
# bounded by one shift period, not by the core period.
# The tester drives scan_en from clk's edge, so it gets the shift mode's
# earliest arrival and no latest one. Its hold paths into the AXI front end
# then see axi_aclk's 0.6 ns lag and get repaired, while the core period sets
# no setup limit on a signal that the tester holds over a 40 ns shift cycle.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_en]
}

proc open_stage {} {
  read_libraries
  read_db $::env(STAGE_IN)
  read_constraints $::env(SDC)
  free_scan_enable
  read_wire_rc
  set_dont_use [split [string trim [read [open $::env(KIT_DIR)/dont_use.txt]]]]
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
  utl::info FLW 3 "wrote $::env(STAGE_OUT)"
}

# Stages after the tree read the constraints with the built clocks, so the
# port budgets hang on the register nearest the mean arrival. Parasitics come
# first, since that choice is timed.
proc open_clocked_stage {parasitics} {
  read_libraries
  read_db $::env(STAGE_IN)
  read_wire_rc
  estimate_parasitics $parasitics
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  free_scan_enable
  set_dont_use [split [string trim [read [open $::env(KIT_DIR)/dont_use.txt]]]]
}
