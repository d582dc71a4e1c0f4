# Flat design across the hierarchy

# Name the inputs
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set top_dir $::env(TOP_PARASITICS)
set lane_dir $::env(LANE_PARASITICS)
set project $::env(PROJECT_DIR)
set top_design kolding_cal
set lane_design lane_receiver
foreach file [list $top_dir/$top_design.v $top_dir/$top_design.spef $top_dir/$top_design.source \
                   $lane_dir/$lane_design.v $lane_dir/$lane_design.spef $lane_dir/$lane_design.source] {
  if {![file exists $file]} {
    puts "flat_design: FAIL missing $file"
    exit 1
  }
}

# Say where the parasitics come from
proc read_source {file} {
  set text [read [open $file]]
  if {![regexp -line {^database (\S+)$} $text -> database] || ![regexp -line {^parasitics (extracted|estimated)$} $text -> kind]} {
    puts "flat_design: FAIL cannot read $file"
    exit 1
  }
  return [list $database $kind]
}
lassign [read_source $top_dir/$top_design.source] top_database top_parasitics
lassign [read_source $lane_dir/$lane_design.source] lane_database lane_parasitics
puts "SOURCE top $top_database parasitics $top_parasitics"
puts "SOURCE lane $lane_database parasitics $lane_parasitics"
set parasitics_estimated [expr {$top_parasitics eq "estimated" || $lane_parasitics eq "estimated"}]

# Read the corner's cells and the SRAMs
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
  set sram_view $::env(SRAM_VIEW_DIR)/${sram}_[string tolower $corner].lib
  if {![file exists $sram_view]} {
    puts "flat_design: FAIL missing $sram_view (make sram-views writes it)"
    exit 1
  }
  read_liberty $sram_view
}

# Link the top with the partition's own netlist
read_verilog $lane_dir/$lane_design.v
read_verilog $top_dir/$top_design.v
link_design $top_design

# Annotate the top and every copy of the partition
read_spef $top_dir/$top_design.spef
set lane_instances {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $lane_design} {
    lappend lane_instances [get_full_name $cell]
  }
}
set lane_instances [lsort $lane_instances]
if {[llength $lane_instances] != 4} {
  puts "flat_design: FAIL found [llength $lane_instances] copies of $lane_design, not 4"
  exit 1
}
foreach instance $lane_instances {
  read_spef -path $instance $lane_dir/$lane_design.spef
}
puts "flat_design: $top_design with $lane_instances at $corner, mode $mode"

# Stop on a loaded net without parasitics
# Nets that drive nothing and the nets of tie cells carry no timing, so they may stay bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated_count]} {
  puts "flat_design: FAIL no annotation report"
  exit 1
}
set bare {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  if {$driver eq ""} {
    puts "flat_design: FAIL cannot find the unannotated driver $name"
    exit 1
  }
  if {[string first / $name] >= 0 && [string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  puts "flat_design: FAIL [llength $bare] loaded nets have no parasitics, for example [lrange $bare 0 4]"
  exit 1
}
puts "flat_design: every loaded net has parasitics ($unannotated_count bare drivers without loads or on tie cells)"

# Time the top's constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $project/constraints/$top_design.$mode.sdc

# Carry the partition's crossing exceptions into each copy
# The partition's own file is run in a child interpreter, which knows only the commands
# below, so a new kind of constraint there stops the check instead of being dropped.
proc lane_exceptions {instance lane_clock sdc_file} {
  set child [interp create]
  set ::lane_port_pins {}
  foreach command {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
                   set_driving_cell set_load set_input_delay set_output_delay source all_inputs all_outputs} {
    interp alias $child $command {} lane_ignore
  }
  interp alias $child at_mean_arrival {} lane_mean_arrival $lane_clock
  interp alias $child get_clocks {} lane_get_clocks $lane_clock
  interp alias $child all_clocks {} lane_get_clocks $lane_clock *
  interp alias $child get_pins {} lane_get_objects get_pins $instance
  interp alias $child get_cells {} lane_get_objects get_cells $instance
  interp alias $child get_nets {} lane_get_objects get_nets $instance
  interp alias $child get_ports {} lane_get_ports $instance
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    interp alias $child $command {} lane_exception $command
  }
  if {[catch {$child eval [read [open $sdc_file]]} message]} {
    puts "flat_design: FAIL the partition's constraints did not carry over: $message"
    exit 1
  }
  interp delete $child
}
proc lane_ignore {args} {}
proc lane_mean_arrival {lane_clock clock} {
  return [list -clock [lane_clock_name $lane_clock $clock]]
}
proc lane_clock_name {lane_clock name} {
  switch -- $name {
    lane_clk { return $lane_clock }
    core_clk { return core_clk }
    * { return [list core_clk $lane_clock] }
  }
  error "no top clock for the partition's clock $name"
}
proc lane_get_clocks {lane_clock args} {
  set names {}
  foreach name $args {
    lappend names {*}[lane_clock_name $lane_clock $name]
  }
  return [get_clocks $names]
}
proc lane_get_objects {command instance args} {
  set options {}
  set patterns {}
  foreach arg $args {
    if {[string match -* $arg]} {
      lappend options $arg
    } else {
      foreach pattern $arg {
        lappend patterns $instance/$pattern
      }
    }
  }
  set objects [$command {*}$options $patterns]
  if {[llength $objects] == 0} {
    error "$command $args matches nothing in $instance"
  }
  return $objects
}
# A partition port is a hierarchical pin in the flat design, so an exception that
# starts there is written with -through.
proc lane_get_ports {instance args} {
  set pins [lane_get_objects get_pins $instance {*}$args]
  lappend ::lane_port_pins $pins
  return $pins
}
proc lane_exception {command args} {
  set index [lsearch -exact $args -from]
  if {$index >= 0 && [lindex $args $index+1] in $::lane_port_pins} {
    lset args $index -through
  }
  $command {*}$args
}
set lane_sdc $project/constraints/$lane_design.$mode.sdc
foreach instance $lane_instances {
  regexp {([0-9]+)$} $instance -> lane
  lane_exceptions $instance lane_clk$lane $lane_sdc
}
puts "flat_design: partition exceptions from $lane_sdc applied to [llength $lane_instances] copies"
