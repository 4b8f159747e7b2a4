# Libraries and corners for every stage

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set flow_dir $::env(FLOW_DIR)

# A stage that repairs hold or judges setup loads one corner, as the sign-off times
# them: with both in one session a divided clock carries the slow corner's latency up
# to its root gate at the fast corner too. Such a stage sets flow_corners first.
if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
set liberty_corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  lassign [dict get $liberty_corners $corner] cell_lib sram_corner
  read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
  read_liberty -corner $corner $sram_dir/lib/${sram_cell}_$sram_corner.lib
}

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
