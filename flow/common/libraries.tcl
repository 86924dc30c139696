# Technology, cells and macros at the slow and fast corners

set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $sram_dir/lef/$master.lef
}

define_corners {*}[lmap {corner cell_corner sram_corner} $corners {set corner}]
foreach {corner cell_corner sram_corner} $corners {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
  }
}

# Additions of the layout tool for one stage, kept in tools/ as <tool>_<stage>.tcl
proc source_stage_hooks {stage} {
  foreach hook [lsort [glob -nocomplain tools/*_$stage.tcl]] {
    uplevel #0 [list source $hook]
  }
}
