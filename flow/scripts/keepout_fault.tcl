# Bad input for the keep-out check: the final database with one cell moved into the square

source flow/scripts/load.tcl
read_db $flow_dir/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst setLocation [expr {[$die xMax] / 2}] [expr {[$die yMax] / 4}]
  puts "moved [$inst getName] to the keep-out centre"
  break
}

file mkdir $flow_dir/fault
write_db $flow_dir/fault/keepout.odb
