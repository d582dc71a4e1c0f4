# Synthesis of one level

set top $::env(DESIGN)
set out $::env(BLOCK_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source
set options [list -top $top]
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend options -parameter $name=$value
}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Read the functional constraints
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# Build, keeping the stages as hints for the equivalence check
synthesize -stages $out/stages
report_results > $out/synth.report
report_cell_usage -flat > $out/synth.cells
report_checks -path_count 20 > $out/synth.paths
write_netlist $out/synth.v
