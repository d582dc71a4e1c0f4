# Parasitics of one level

# Read the level's database
set platform $::env(PLATFORM_DIR)
set database $::env(LEVEL_DB)
set out_dir $::env(OUT_DIR)
if {![file exists $database]} {
  puts "flat_parasitics: FAIL no database $database"
  exit 1
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
read_db $database
set block [ord::get_db_block]
set design [$block getName]
file mkdir $out_dir

# Tell routed from placed
# A level counts as routed when its signal nets carry wires, so that a placed
# database is never passed off as extracted.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
if {$signal_nets == 0} {
  puts "flat_parasitics: FAIL $design has no signal nets"
  exit 1
}
set routed [expr {$wired_nets == $signal_nets}]
if {!$routed && $wired_nets > 0} {
  puts "flat_parasitics: FAIL $design has wires on $wired_nets of $signal_nets nets, a partial route"
  exit 1
}

# Extract the routed wires, or estimate them from the placement
source $platform/setRC.tcl
set spef $out_dir/$design.spef
if {$routed} {
  puts "flat_parasitics: extracting $signal_nets routed nets of $design"
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set kind extracted
} else {
  puts "flat_parasitics: estimating $signal_nets placed nets of $design"
  estimate_parasitics -placement -spef_file $spef
  set kind estimated
}

# Write the netlist that the parasitics belong to
# Fillers, decaps and taps are left out of this copy, since they have no function and
# the simulator has no model of them; the database itself is not saved.
set physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
write_verilog $out_dir/$design.v
puts "flat_parasitics: $physical fillers, decaps and taps left out of the netlist"
set record [open $out_dir/$design.source w]
puts $record "database $database"
puts $record "parasitics $kind"
close $record
puts "flat_parasitics: $design from $database, parasitics $kind"
