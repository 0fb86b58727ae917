# Synthesis of one level onto the approved cell list
yosys -import

set design $::env(DESIGN)
set out_dir $::env(SYNTH_DIR)
set stdcell_lib $::env(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $out_dir

# Kit cells and macros
read_liberty -lib $stdcell_lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}

# RTL
# Each module instance stays a module of its own, so that every cell keeps
# its unit's name and the floorplan can fence units by instance path.
set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis
synth -top $design -noabc
opt_clean -purge

# Register names
# Each flop takes the name of the net it drives, so that equivalence and the
# scan stitch can find registers by their RTL names.
splitnets
yosys rename -wire t:*DFF*

# Dont-use cells
# Delay cells are left to hold repair.
set dont_use_args {}
set dont_use [split [string trim [read [open $::env(KIT_DIR)/dont_use.txt]]]]
foreach cell [concat $dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}] {
  lappend dont_use_args -dont_use $cell
}

# Flops
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set constraints $out_dir/abc.constr
set constraints_file [open $constraints w]
puts $constraints_file "set_driving_cell sg13g2_buf_4"
puts $constraints_file "set_load 6.0"
close $constraints_file

set abc_args [list -liberty $stdcell_lib -constr $constraints -D $::env(CLOCK_PERIOD_PS) {*}$dont_use_args]
if {$::env(ABC_SCRIPT) eq "delay"} {
  # ABC's default script left slow logic on this kit, so we map for delay
  # and let ABC buffer and resize.
  set script $out_dir/abc_delay.script
  set script_file [open $script w]
  puts $script_file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
  close $script_file
  lappend abc_args -script $script
} elseif {$::env(ABC_SCRIPT) ne "default"} {
  error "ABC_SCRIPT must be delay or default, not $::env(ABC_SCRIPT)"
}
abc {*}$abc_args

splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Checks and reports
tee -o $out_dir/check.txt check -assert -mapped
set stat_args [list -liberty $stdcell_lib]
foreach lib $::env(MACRO_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$stat_args
# Standard-cell area alone, for the floorplan and the records
tee -q -o $out_dir/stat.json stat -json -liberty $stdcell_lib

write_verilog -noexpr -noattr -nohex -nodec $out_dir/$design.v
