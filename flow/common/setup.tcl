# Libraries of one level

set design $::env(DESIGN)
set block_dir $::env(BLOCK_DIR)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $platform/lib/NLDM

# Name the technology and cell views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# Take one release of each group, as the sign-off does: the kit also holds a later SIMPLE_RVT_FF
# library, and reading both leaves two views of the same cells at the fast corner.
set cell_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
proc cell_libs_of {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $::cell_releases {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  return $libs
}

# Run a level's own step at a named point of a stage, where the level's settings define one
proc level_step {name} {
  if {[llength [info procs ::level_$name]] > 0} {
    ::level_$name
  }
}

# Take the level's own settings
set macro_lefs {}
source $::env(PROJECT_DIR)/flow/$design/setup.tcl

# Read the corner
set cell_libs [cell_libs_of $corner]
set macro_libs [macro_libs_of $corner]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty $lib
}

# Keep SLVT for timing repair, and keep flip-flops to those with a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_SL DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DHL* DLL* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Read the design or the last stage
proc load_design {stage} {
  global block_dir design tech_lef cell_lefs macro_lefs sdc_file
  if {$stage eq "synth"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $block_dir/synth.v
    link_design $design
  } else {
    read_db $block_dir/$stage.odb
  }
  read_sdc $sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Time the functional and scan shift modes together at the slow and fast corners, once the tree is built
proc load_modes {} {
  global sdc_file sdc_shift_file cell_libs macro_libs
  set ::clock_tree_built 1
  set fast_libs [concat [cell_libs_of FF] [macro_libs_of FF]]
  foreach lib $fast_libs {
    if {$lib ni $macro_libs} {
      read_liberty $lib
    }
  }
  read_sdc -mode func $sdc_file
  read_sdc -mode shift $sdc_shift_file
  set slow_libs [concat $cell_libs $macro_libs]
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $slow_libs
    define_scene ${mode}_ff -mode $mode -liberty $fast_libs
  }
}
