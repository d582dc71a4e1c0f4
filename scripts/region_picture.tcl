# ECO region picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Find the added cells and their bounding box
set names {}
set in [open $::env(REGION_CELLS)]
foreach line [split [read $in] \n] {
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    lappend names [lindex $line 0]
  }
}
close $in
if {[llength $names] == 0} {
  puts "region_picture: FAIL $::env(REGION_CELLS) names no cell"
  exit 1
}
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "region_picture: FAIL $name is not in $::env(PICTURE_DEF)"
    exit 1
  }
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
puts "region_picture: [llength $names] cells in ($x_min $y_min) to ($x_max $y_max)"

# Frame the box with a margin of a tenth of its size, and square it
set units [$block getDefUnits]
set side [expr {max($x_max - $x_min, $y_max - $y_min) * 1.2 / $units}]
set x_center [expr {($x_min + $x_max) / 2.0 / $units}]
set y_center [expr {($y_min + $y_max) / 2.0 / $units}]
set area [list [expr {$x_center - $side / 2}] [expr {$y_center - $side / 2}] [expr {$x_center + $side / 2}] [expr {$y_center + $side / 2}]]

# Highlight the added cells and the nets they drive, and draw the region without other wires
# Highlights are drawn only in the viewer's window, so the picture needs -gui on an offscreen display.
foreach name $names {
  set inst [$block findInst $name]
  gui::highlight_inst [$inst getName] 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      gui::highlight_net [$net getName] 1
    }
  }
}
save_image -area $area -width 1200 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_FILE)
puts "region_picture: wrote $::env(PICTURE_FILE)"
