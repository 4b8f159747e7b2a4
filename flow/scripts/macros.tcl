# Macro placement: replay banks in two columns at the north edge, preamble buffer south-west

source flow/scripts/load.tcl
load_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

set sram [[ord::get_db] findMaster $sram_cell]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set channel 60.0

# Replay banks
# Banks 0 to 3 form the west column and 4 to 7 the east one, from the north down.
# Rows 1 and 2 face each other across channel A and rows 3 and 4 across channel B,
# with rows 2 and 3 back to back. R0 keeps the pins on the lower edge and MX turns
# them up. Each SRAM keeps its Metal2 30 nm and its NWell 5 nm inside its edge, so
# abutting banks broke the kit's Metal2 and NWell spacing (M2.b, NW.b) in the kit's
# full deck (record "Decap cells as fill"). Rows 2 and 3 stand 2 um apart, above
# the NWell spacing between different nets (1.8 um); the 2 um halo of the row cut
# keeps cells out of the gap.
set back_gap 2.0
set row_bottom [list \
  [expr {$top - $sram_height}] \
  [expr {$top - 2 * $sram_height - $channel}] \
  [expr {$top - 3 * $sram_height - $channel - $back_gap}] \
  [expr {$top - 4 * $sram_height - 2 * $channel - $back_gap}]]
set row_orient {R0 MX R0 MX}

# Each column stands 50 um in from its core edge. No vertical route can cross a bank, so
# the corridor gives every channel a second exit and carries the routes from the
# channels round the bank block to the logic south of it.
set corridor 50.0
set column_left [list [expr {$left + $corridor}] [expr {$right - $sram_width - $corridor}]]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {![regexp {u_replay.*u_ram_([0-7])\.u_macro$} $name -> bank]} continue
  set column [expr {$bank / 4}]
  set row [expr {$bank % 4}]
  set x [lindex $column_left $column]
  set y [lindex $row_bottom $row]
  place_macro -macro_name $name -location [list $x $y] -orientation [lindex $row_orient $row] -exact
  puts [format "bank %d: %s at (%.2f, %.2f) %s" $bank $name $x $y [lindex $row_orient $row]]
}

# Preamble buffer
# It sits in the south-west corner of the core with its pins up, under u_detect.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![string match *u_detect*u_ram_pre.u_macro [$inst getName]]} continue
  place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MX -exact
  puts "preamble buffer: [$inst getName] at ($left, $bottom) MX"
}

# Corridors
# The corridors beside the bank block carry routes only, so they are kept free of cells.
set block_bottom [lindex $row_bottom 3]
create_blockage -region [list $left $block_bottom [expr {$left + $corridor}] $top]
create_blockage -region [list [expr {$right - $corridor}] $block_bottom $right $top]

# Every SRAM must have been found and placed, and stays fixed from here on.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    error "macro [$inst getName] was not placed"
  }
  $inst setPlacementStatus FIRM
}

save_stage macros
