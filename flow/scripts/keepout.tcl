# Keep-out for the process and supply monitor at die centre

source flow/scripts/load.tcl
load_stage macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# The monitor takes a 200 um square centred at (0.5 W, 0.25 H), and with its 10 um
# halo we keep 220 um free.
set side 220.0
set x1 [expr {round((0.5 * $width - $side / 2) * $dbu)}]
set x2 [expr {round((0.5 * $width + $side / 2) * $dbu)}]
set y1 [expr {round((0.25 * $height - $side / 2) * $dbu)}]
set y2 [expr {round((0.25 * $height + $side / 2) * $dbu)}]

# Placement
# The blockage is widened to whole sites and rows, so that no cell straddles the edge.
# In y it first grows by 0.63 um, the reach of a rail's via stack up to a TopMetal1
# strap: the stack on the rail 0.57 um above the square reached 0.065 um into it on
# Metal5.
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set reach [expr {round(0.63 * $dbu)}]
set row_y1 [expr {$y1 - $reach}]
set row_y2 [expr {$y2 + $reach}]
set placement_box [list \
  [expr {$site * ($x1 / $site) / double($dbu)}] [expr {$row * ($row_y1 / $row) / double($dbu)}] \
  [expr {$site * (($x2 + $site - 1) / $site) / double($dbu)}] \
  [expr {$row * (($row_y2 + $row - 1) / $row) / double($dbu)}]]
create_blockage -region $placement_box
puts "keep-out placement blockage: $placement_box"

# Routing on Metal1 to Metal5
# These cover the square exactly. The rails on the row edges just outside it keep
# their vias, which a blockage snapped to the rows would remove. Metal5 is kept free
# as well, because the monitor's via stacks rise from Metal4 through it to the chip's
# TopMetal2. The TopMetal1 straps stay over the square, and the monitor takes its
# supply from them.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

save_stage keepout
