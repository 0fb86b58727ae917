# RTL of the whole design, flattened, for reset_steering.py
yosys -import

foreach lib $::env(LIBS) {
  read_liberty -lib $lib
}

set slang_args [list --top $::env(TOP) -D SYNTHESIS --ignore-assertions]
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# Tcl has its own proc, so the pass is called through yosys
yosys proc
flatten

write_json $::env(JSON)
