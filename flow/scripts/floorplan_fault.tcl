# A copy of the placed design with one replay bank moved and turned, one spare group
# removed and the die one row taller, for the floorplan check

read_db $::env(FLOW_DIR)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[string match *u_replay*u_ram_1.u_macro [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x [expr {$y - 100 * $dbu}]
    puts "moved [$inst getName] 100 um south and turned it to R0"
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_c3r2_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed the $removed cells of spare group c3r2"
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + round(3.78 * $dbu)}]]
puts "made the die one row taller"
file mkdir $::env(FLOW_DIR)/fault
write_db $::env(FLOW_DIR)/fault/placed.odb
