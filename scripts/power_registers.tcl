# Register clock power and netlist connectivity

# Read the sign-off's inputs of the power run
set platform $::env(PLATFORM_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(OUT_DIR)
set database $signoff_dir/layout/final.odb
set parasitics $signoff_dir/parasitics/TT.spef
set activity $signoff_dir/activity/activity.tcl
set port_loads $signoff_dir/power/ports.sdc
foreach input [list $database $parasitics $activity $port_loads] {
  if {![file exists $input]} {
    puts "power_registers: FAIL no $input"
    exit 1
  }
}
file mkdir $out_dir

# Load the typical views
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release
  }
}
set macro_views [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
if {[llength $macro_views] == 0} {
  puts "power_registers: FAIL no macro views in $signoff_dir/power"
  exit 1
}
foreach view $macro_views {
  read_liberty $view
}
read_db $database
set block [ord::get_db_block]

# Write every signal pin with its direction and net
puts "power_registers: writing the connectivity"
set table [open $out_dir/connectivity.tsv w]
puts $table "instance\tcell\tpin\tdirection\tnet"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    puts $table [join [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $table [join [list PORT PORT [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] \t]
}
close $table

# Annotate parasitics, port loads and the workload's activity
# The divider is taken from the file, because instance names hold dots and escaped slashes.
set divider [lindex [exec grep -m1 {^\*DIVIDER} $parasitics] 1]
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads
# The activity file fills an array in the sign-off's namespace
namespace eval ::so {}
source $activity
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  } else {
    incr missing
  }
}
puts "power_registers: $annotated pins annotated, $missing not"

# Write each instance's power as annotated
proc write_power {path instances} {
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst $instances {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $table
}

puts "power_registers: writing the power as annotated"
write_power $out_dir/annotated.tsv [sta::network_leaf_instances]

# Zero the data activity of every flip-flop
# Only the rate is zeroed. The duty stays as simulated, so that the state-dependent
# leakage and clock-pin tables see the same state. Every duty is read before the first
# change, because a read after a change recomputes the activities.
set registers {}
set data_pins {}
foreach inst [all_registers -cells] {
  set cell [get_property $inst ref_name]
  if {![regexp {^(SDFH|DFF)} $cell]} {
    continue
  }
  lappend registers $inst
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output}} {
      continue
    }
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    lappend data_pins $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $data_pins {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "power_registers: [llength $registers] flip-flops with data activity zeroed"

puts "power_registers: writing the flip-flops' clock-only power"
write_power $out_dir/clock_only.tsv $registers
puts "power_registers: done"
