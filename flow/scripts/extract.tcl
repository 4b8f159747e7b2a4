# Parasitics of a routed stage, written as SPEF

source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
set stage $::env(FLOW_EXTRACT_STAGE)
load_stage $stage

# OpenRCX with the kit's pattern rules and the kit's resistance for each cut (the
# platform's setRC gives cuts a tenth of it)
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
write_spef_digest $flow_dir/$stage.spef

# Corner copies
# The sign-off corners scale wire capacitance by 1.12 at slow and 0.88 at fast (the
# C_UNIT lines of its corner SPEFs, runs/route-second-signoff), and pins within their
# limits on the unscaled SPEF broke them at slow. Each corner reads a copy with its
# unit.
foreach {corner unit} {slow 1.12 fast 0.88} {
  set copy $flow_dir/$stage.$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $flow_dir/$stage.spef > $copy
  if {![string match "*\n\*C_UNIT $unit PF\n*" [exec head -c 4000 $copy]]} {
    error "extract: no C_UNIT line to scale in $stage.spef"
  }
  file copy -force $flow_dir/$stage.spef.digest $copy.digest
}
