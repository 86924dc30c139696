# Timing set-up shared by the stages after the libraries: the slice's views and the modes

# Until the slice's views exist the top is timed without arcs into the slices.
foreach {corner view} $slice_libs {
  if {[file exists $slice_dir/$view]} {
    read_liberty -corner $corner $slice_dir/$view
  } else {
    puts "NOTE: no $corner timing view of the slice in $slice_dir, paths into the slices are not timed"
  }
}

# Functional and capture modes
# From the clock tree on, the repairs also look at scan capture. In test mode
# the reset synchronizers are bypassed, so smp_rst_n reaches every reset pin
# and clock gate enable straight from its west pin within one period, a path
# that the functional mode never times.
proc read_modes {} {
  global sdc_file capture_sdc_file corners platform_dir sram_dir macro_masters slice_dir slice_libs
  set_mode func
  read_sdc $sdc_file
  read_sdc -mode capture $capture_sdc_file

  # Capture scenes, once a session, from the libraries already read
  if {![info exists ::capture_scenes]} {
    foreach {corner cell_corner sram_corner} $corners {
      set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
      foreach master $macro_masters {
        lappend libraries $sram_dir/lib/${master}_$sram_corner.lib
      }
      if {[file exists $slice_dir/[dict get $slice_libs $corner]]} {
        lappend libraries $slice_dir/[dict get $slice_libs $corner]
      }
      define_scene capture_$corner -mode capture -liberty $libraries
      lappend ::capture_scenes capture_$corner
    }
  }
  set_mode func
}
