# Libraries of one hand-off corner, named by HANDOFF_CORNER

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# The kit has no SRAM view at -40 C, so the fast corner reads the SRAM at -55 C.
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}
set sram_corner [dict get $sram_corners $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib

proc load_routed {} {
  read_db $::flow_dir/final.odb
  read_spef $::handoff_dir/spef/brx_$::corner.spef
}
