# Parasitics of a routed stage, written as SPEF

source flow/scripts/load.tcl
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
