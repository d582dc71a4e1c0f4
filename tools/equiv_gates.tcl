# Generic gates of one RTL for a register-by-register proof

set_thread_count $::env(THREADS)

# Read the cells that the RTL instantiates and the macros' views
foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}

# Keep every register of the source
set_register_policy keep
set_keep_registers

# Read the source
set options [list -top $::env(DESIGN)]
foreach {name value} $::env(GATES_PARAMETERS) {
  lappend options -parameter $name=$value
}
foreach box $::env(GATES_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Stop at the bit stage, before mapping, and write its gates
synthesize -dump blast=$::env(GATES_OUT) -stop_after blast
