# Read-back of one stand-alone SDC onto the hand-off netlist in OpenSTA, at its corner

source flow/handoff/corner.tcl
set mode $::env(HANDOFF_MODE)
set sdc $handoff_dir/sdc/brx_${mode}_$corner.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc $::env(HANDOFF_SDC)
}
read_verilog $handoff_dir/verilog/brx.v
link_design brx
read_spef $handoff_dir/spef/brx_$corner.spef
report_parasitic_annotation

# OpenSTA warns about every object that a command names and the netlist lacks. The
# make target fails on any warning in this log.
read_sdc $sdc
puts "$sdc: [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
