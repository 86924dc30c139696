# Bad input for the macro clock slew check: the finished slice with every
# macro clock buffer swapped for the weakest buffer
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef
}
read_db $::env(LAYOUT_DB)
set weak [[ord::get_db] findMaster sg13g2_buf_1]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match macro_clock_buffer* [$inst getName]]} {
    $inst swapMaster $weak
    incr swapped
  }
}
puts "swapped $swapped macro clock buffers"
write_db $::env(OUT_DB)
