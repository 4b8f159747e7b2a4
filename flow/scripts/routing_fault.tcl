# Bad input for the routing layer check: the final database with one signal net on
# TopMetal1 and on Metal1 away from any cell of its own

read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMax] / 2}]
set y [expr {[$die yMax] / 2}]

set net [odb::dbNet_create $block fault_route]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
foreach layer {TopMetal1 Metal1} {
  $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
  $encoder addPoint $x $y
  $encoder addPoint [expr {$x + 20000}] $y
}
$encoder end
puts "routed net [$net getName] 20 um along TopMetal1 and Metal1"

file mkdir $::env(FLOW_DIR)/fault
write_db $::env(FLOW_DIR)/fault/routed.odb
