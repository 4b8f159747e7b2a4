# Flat routed timing of one mode and corner, port by port, as the models count it

source flow/handoff/corner.tcl
source flow/handoff/figures.tcl
set mode $::env(HANDOFF_MODE)
load_routed

# The committed SDC as the sign-off reads it, or the stand-alone copy of this mode and
# corner, whose slacks must be the same
set variant committed
if {[info exists ::env(HANDOFF_COMPARE)]} {
  set variant $::env(HANDOFF_COMPARE)
}
if {$variant eq "standalone"} {
  read_sdc $handoff_dir/sdc/brx_${mode}_$corner.sdc
} else {
  set ::clock_tree_built 1
  read_sdc constraints/brx_$mode.sdc
}

set port_clocks [lmap clock [all_clocks] {
  set name [get_name $clock]
  expr {![get_property $clock is_generated] && [llength [get_ports -quiet $name]] ? $name : [continue]}
}]
file mkdir $handoff_dir/compare
write_figures [all_figures $port_clocks] $handoff_dir/compare/flat_${mode}_${corner}_$variant.txt
