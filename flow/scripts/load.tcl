# Libraries and corners for every stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set flow_dir $::env(FLOW_DIR)

define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib

# Reads the previous stage's database with one mode's constraints, func unless
# FLOW_MODE says otherwise.
set mode func
if {[info exists ::env(FLOW_MODE)]} {
  set mode $::env(FLOW_MODE)
}

proc load_stage {stage} {
  read_db $::flow_dir/$stage.odb
  read_sdc constraints/brx_$::mode.sdc
  source $::platform_dir/setRC.tcl
}

proc save_stage {stage} {
  write_db $::flow_dir/$stage.odb
}
