# Abstract views of a hardened partition: its LEF, or its Liberty at one corner

set design $::env(DESIGN)
set view $::env(ABSTRACT_VIEW)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Libraries
# Each Liberty view is written in a session of its own with only its corner
# loaded. With several corners loaded, every view took the slow corner's
# clock-to-output, which hides hold misses at the top.
set lib_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {$view ne "lef"} {
  if {![dict exists $lib_names $view]} {
    error "ABSTRACT_VIEW must be lef, slow, typ or fast, not $view"
  }
  read_liberty $::env(KIT_DIR)/lib/sg13g2_stdcell_[dict get $lib_names $view].lib
  foreach lib $::env(MACRO_LIBS_[string toupper $view]) {
    read_liberty $lib
  }
}
read_db $::env(ABSTRACT_ODB)

# Physical view
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  utl::info FLW 40 "wrote $out_dir/$design.lef"
  exit
}

# Constraints
# write_timing_model adds the clock port's driving cell to every arc, so we
# read the constraints without set_driving_cell. Case analysis goes too, so
# that the view keeps the scan arcs that the top times in shift mode.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    lappend kept $line
  }
}
set abstract_sdc $out_dir/${design}_abstract.sdc
set sdc_out [open $abstract_sdc w]
puts $sdc_out [join $kept \n]
close $sdc_out
read_sdc $abstract_sdc

# Parasitics
# A routed partition brings the SPEF of this corner's RC, or is extracted here
# with the platform's rules. A placed one has only its placement estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_key ABSTRACT_SPEF_[string toupper $view]
if {[info exists ::env($spef_key)] && $::env($spef_key) ne ""} {
  read_spef $::env($spef_key)
  set view_parasitics [list read_spef $::env($spef_key)]
} elseif {$::env(ABSTRACT_STAGE) eq "route"} {
  # The timer sees extracted parasitics only through a SPEF, which we keep as
  # the hand-off view of this corner.
  # One extraction with the kit's rules, its capacitance scaled for this
  # corner (max RC at the slow corner, min RC at the fast one), as sign-off
  # times the partition's own paths.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $out_dir/${design}_$view.spef
  write_spef $spef.raw
  set text [read [set handle [open $spef.raw]]]
  close $handle
  file delete $spef.raw
  set factor [dict get [string map {: " " , " "} $::env(EXTRACTION_CAP_SCALE)] $view]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] != 1} {
    error "the extracted SPEF has no '*C_UNIT 1 PF' line to scale"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  read_spef $spef
  set view_parasitics [list read_spef $spef]
} else {
  estimate_parasitics -placement
  set view_parasitics {estimate_parasitics -placement}
}

# Clocks
# Once the partition has its own tree, its latency belongs in every arc.
if {$::env(ABSTRACT_STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}

# The model gives the view its pins and clock tree arcs. Its port arcs are
# timed again below and written in by view_tables.py.
set lib_file $out_dir/${design}_$view.model.lib
write_timing_model -library_name ${design}_$view -cell_name $design $lib_file
utl::info FLW 41 "wrote $lib_file"

# Port register latency
# The view's max_clock_tree_path is the latest register's clock, about 0.5 ns
# later at the slow corner than the registers behind the ports, which are the
# ones that the top must line up with its own. We write their latency from
# the clock pin, which has no source latency here, alongside the view. Path
# ends go stale once a pin's arrival is asked for, so the names are gathered
# first. This comes after write_timing_model, since a path search ahead of it
# moved the view's clock-to-output arcs by 46 ps.
# Reset, scan and test ports reach every register, so they stay out.
proc data_ports {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![tcl::mathfunc::max 0 {*}[lmap pattern $::env(CLOCK_SKIP_PORTS) {string match $pattern $name}]]} {
      lappend kept $port
    }
  }
  return $kept
}

set port_registers {}
foreach {ports end} [list [data_ports [all_inputs -no_clocks]] endpoint [data_ports [all_outputs]] startpoint] {
  foreach path [find_timing_paths -through $ports -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path $end]
    if {[get_property $pin is_port]} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set latencies {}
foreach name [dict keys $port_registers] {
  set clock_pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock==1"]
  if {[llength $clock_pin] != 1} continue
  lappend latencies [get_property $clock_pin arrival_max_rise]
}
if {[llength $latencies] == 0} {
  error "no register behind the partition's ports was found"
}
set latencies [lsort -real $latencies]
set clock_file $out_dir/${design}_$view.clock
set handle [open $clock_file w]
puts $handle [format "port_register_latency %.4f min %.4f max %.4f registers %d" \
  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [lindex $latencies 0] [lindex $latencies end] \
  [llength $latencies]]
close $handle
utl::info FLW 42 "wrote $clock_file: [string trim [read [set handle [open $clock_file]]]]"
close $handle

# Port arcs
set ::env(VIEW_ARCS) $out_dir/${design}_$view.arcs.tsv
source [file join [file dirname [info script]] view_arcs.tcl]
