# Fill, final database, DEF and netlist for the stream-out and sign-off

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage hold_shift

# Fill
# Decap cells take every gap they fit, and plain fill the one to three sites left.
# Their Metal1 stays at least 0.235 um from any kit cell's beside them, against
# 0.18 um for M1.b (runs/decap-fill.rst). Keep this to one call, because a second
# filler_placement in the same session does not see the first one's cells and
# places over them.
set fill_masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Fill report
set block [ord::get_db_block]
set fill_count [dict create]
foreach inst [$block getInsts] {
  dict incr fill_count [[$inst getMaster] getName]
}
set dbu [$block getDbUnitsPerMicron]
set fill_report [open $flow_dir/reports/fill.rpt w]
puts $fill_report [format "%-16s %8s %12s" master count area_um2]
foreach name $fill_masters {
  set master [[ord::get_db] findMaster $name]
  set count [expr {[dict exists $fill_count $name] ? [dict get $fill_count $name] : 0}]
  set area [expr {double($count) * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  puts $fill_report [format "%-16s %8d %12.1f" $name $count $area]
}
close $fill_report

# Net names
# Up to commit d92f4f1 the clock tree stage named each of its buffers' output nets
# after the buffer, and Verilog and SPEF readers refuse a net and a cell of one name,
# so such nets take the clknet_ prefix. On databases from later commits this finds
# nothing.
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
