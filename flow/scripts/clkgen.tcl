# Clock generator near the centre of register mass

source flow/scripts/load.tcl
load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Root gates and phase counter
# The three root gates sit side by side, so that the clk_rx tree reaches every
# gate with the same delay, and the phase counter sits right next to them.
set gates {}
set counter {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clkgen.* $name]} continue
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } elseif {[string match u_clkgen.phase* $name]} {
    lappend counter $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set counter [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $counter]
if {[llength $gates] != 3 || [llength $counter] != 2} {
  error "expected three root gates and two phase flip-flops in u_clkgen, found [llength $gates] and [llength $counter]"
}

# The plan puts the register mass centre at about (0.45 W, 0.5 H), in the open
# field between the keep-out and the bank block.
set target_x [expr {round(0.45 * [$die xMax])}]
set target_y [expr {round(0.50 * [$die yMax])}]

set cells [concat $gates $counter]
set span 0
foreach inst $cells {
  incr span [[$inst getMaster] getWidth]
}

# The cells go into the row that holds the target, left to right from a site
# boundary, with the row's orientation so that their rails line up.
set placed_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$target_y < [$box yMin] || $target_y >= [$box yMax]} continue
  if {$target_x - $span / 2 < [$box xMin] || $target_x + $span / 2 > [$box xMax]} continue
  set placed_row $row
}
if {$placed_row eq ""} {
  error "no row at ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}]) has room for the clock generator"
}
set row_box [$placed_row getBBox]
set site_width [[$placed_row getSite] getWidth]
set x [expr {[$row_box xMin] + $site_width * (($target_x - $span / 2 - [$row_box xMin]) / $site_width)}]
set y [$row_box yMin]
foreach inst $cells {
  $inst setOrient [$placed_row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%-34s %-16s (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$placed_row getOrient]]
  incr x [[$inst getMaster] getWidth]
}

save_stage clkgen
