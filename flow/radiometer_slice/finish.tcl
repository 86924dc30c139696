# Slice finishing

source flow/radiometer_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/report.tcl
source flow/common/abstract.tcl
source flow/common/clock.tcl

read_db $level_dir/$routed_stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source_stage_hooks finish

# The timer takes the extracted parasitics only when they are read back
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
report_timing_figures 6_final $level_dir/reports/6_final.rpt
macro_clock::report_lead 6_final

# Hold on the shift paths, which the functional mode leaves out
unset_case_analysis [get_ports $scan_enable]
puts [format "6_final: hold WNS %.3f ns with scan_en free" [worst_slack -min]]
set_case_analysis 0 [get_ports $scan_enable]

write_db $level_dir/6_final.odb
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v
write_partition_abstract $level_dir/$design.lef TopMetal1

# GDS: the routed DEF over the drawn cells and macros, merged by KLayout
set lefs [list $tech_lef $cell_lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds]
foreach master $macro_masters {
  lappend lefs $sram_dir/lef/$master.lef
  lappend layouts $sram_dir/gds/$master.gds
}
exec klayout -zz -r flow/common/merge_gds.py -rd def_file=$level_dir/6_final.def -rd gds=$level_dir/6_final.gds \
  -rd lyt=$platform_dir/sg13g2.lyt -rd lefs=$lefs -rd layouts=$layouts >@ stdout 2>@ stderr
