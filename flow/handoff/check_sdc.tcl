# Read-back of one mode's stand-alone SDC onto the hand-off netlist in OpenSTA

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc $handoff_dir/sdc/brx_$mode.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc $::env(HANDOFF_SDC)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set corner slow_1p08V_125C

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$corner.lib
read_verilog $handoff_dir/verilog/brx.v
link_design brx
read_spef $handoff_dir/spef/brx_$corner.spef
report_parasitic_annotation

# OpenSTA warns about every object that a command names and the netlist lacks. The
# make target fails on any warning in this log.
read_sdc $sdc
puts "$sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
