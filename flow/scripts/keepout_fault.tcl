# Bad input for the keep-out check: the final database with one cell moved into the square
# and a Metal5 wire across its centre

source flow/scripts/load.tcl
read_db $flow_dir/final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMax] / 2}]
set y [expr {[$die yMax] / 4}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst setLocation $x $y
  puts "moved [$inst getName] to the keep-out centre"
  break
}

set dbu [$block getDbUnitsPerMicron]
set net [odb::dbNet_create $block keepout_fault_metal5]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer Metal5] ROUTED
$encoder addPoint [expr {$x - 20 * $dbu}] [expr {$y + 10 * $dbu}]
$encoder addPoint [expr {$x + 20 * $dbu}] [expr {$y + 10 * $dbu}]
$encoder end
puts "added a 40 um Metal5 wire of net keepout_fault_metal5 at the keep-out centre"

file mkdir $flow_dir/fault
write_db $flow_dir/fault/keepout.odb
