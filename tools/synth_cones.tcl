# Spare-cell mapping of the fix's cones

set_thread_count 1
foreach lib $::env(CONE_LIBS) {
  read_liberty $lib
}

# Bar every cell but the spare cells' types
set allowed $::env(CONE_CELLS)
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $allowed} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

read_rtl -top cones $::env(CONE_RTL)
read_sdc $::env(CONE_SDC)
synthesize
report_cell_usage -flat
report_checks -path_count 5
write_netlist $::env(CONE_OUT)
puts "cones: mapped onto [llength $allowed] spare types, written to $::env(CONE_OUT)"
