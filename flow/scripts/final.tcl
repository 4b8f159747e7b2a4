# Fill, final database, DEF and netlist for the stream-out and sign-off

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage eco_drive

# Plain fill cells only. The kit's decap cells break Metal1 spacing (M1.b) beside
# some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Net names
# Up to commit d92f4f1 the clock tree stage named each of its buffers' output nets
# after the buffer, and Verilog and SPEF readers refuse a net and a cell of one name,
# so such nets take the clknet_ prefix. On databases from later commits this finds
# nothing.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  regsub {^clkbuf_} $name clknet_ new_name
  if {$new_name eq $name} {
    set new_name clknet_$name
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from their cells: $renamed"

save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
