# Synthesis of one level, run as: gatesyn tools/synth.tcl
# The Makefile passes the level and its inputs in the environment.

set top $env(LEVEL)
set out $env(FLOW_LEVEL_DIR)
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries
# The standard cells come first because the first library sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Without the LEF the wires come from the library's wire load model,
# which more than doubles the logic of a block this size.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of the netlist
# Scan flops are swapped in after the floorplan, latches only come from the
# clock gate wrapper, and delay cells are left to hold repair.
set_dont_use {
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# Sources
set blackboxes {}
if {[info exists env(BLACKBOX)]} {
  set blackboxes $env(BLACKBOX)
}
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$env(RTL_FILES)

# Registers keep their names and polarity, so that the sign-off's register
# by register comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(THREADS)

# Constraints
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Kit cells that the wrappers instantiate stay as written: clock gates (some
# are always enabled) and the clamps at the top.
set kept_cells [get_cells -hierarchical -quiet *u_cell]
if {[llength $kept_cells]} {
  set_dont_touch $kept_cells
}

synthesize -stages $out/synth_stages

# Reports and results
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
