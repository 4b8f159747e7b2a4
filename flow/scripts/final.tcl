# Fill, final database, DEF and netlist for the stream-out and sign-off

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage eco

# Plain fill cells only. The kit's decap cells break Metal1 spacing (M1.b) beside
# some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
