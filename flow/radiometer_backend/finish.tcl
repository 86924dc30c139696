# Top finishing: extraction, final timing, supply and spacing checks, GDS

source flow/radiometer_backend/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
source flow/radiometer_backend/timing.tcl

read_db $level_dir/$routed_stage.odb
set ::clock_tree_built 1
read_modes
source $platform_dir/setRC.tcl

# The timer takes the extracted parasitics only when they are read back
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
report_timing_figures 6_final $level_dir/reports/6_final.rpt

# Hold on the shift paths, which the functional mode leaves out
unset_case_analysis [get_ports $scan_enable]
puts [format "6_final: hold WNS %.3f ns with scan_en free" [worst_slack -min]]
set_case_analysis 0 [get_ports $scan_enable]

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v

# Supply of every top cell, and TM2.bR on the straps, rings and taps
set supply_lefs [list --lef $slice_lef]
foreach master $macro_masters {
  lappend supply_lefs --lef $sram_dir/lef/$master.lef
}
exec python3 scripts/check_top_supply.py $level_dir/6_final.def {*}$supply_lefs >@ stdout 2>@ stderr
exec python3 scripts/check_tm2_spacing.py $level_dir/6_final.def >@ stdout 2>@ stderr

# GDS: the routed DEF over the drawn cells, SRAMs and slices, merged by KLayout
set slice_gds [file rootname $slice_lef].gds
if {![file exists $slice_gds]} {
  error "slice layout $slice_gds is missing"
}
set lefs [list $tech_lef $cell_lef $slice_lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds $slice_gds]
foreach master $macro_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend layouts $sram_dir/gds/$master.gds
}
exec klayout -zz -r flow/common/merge_gds.py -rd def_file=$level_dir/6_final.def -rd gds=$level_dir/6_final.gds \
  -rd lyt=$platform_dir/sg13g2.lyt -rd lefs=$lefs -rd layouts=$layouts >@ stdout 2>@ stderr
