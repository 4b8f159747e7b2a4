# Floorplan: the block's outline, core, rows and tracks

source flow/scripts/load.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_cell.lef
read_verilog $flow_dir/synth.v
link_design brx
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl

# Synthesis buffers
# ABC leaves about one buffer per logic cell. We strip them here and let placement
# repair add back only what the loads need.
remove_buffers

# Die size
# The outline was set by the synthesis at RTL freeze: its cells and the nine SRAMs at 54%
# utilisation, 1.25 wide to 1 tall, the width on the site grid and the height in whole
# rows, which gave 1,903.20 x 1,523.34 um. It is the block's outline from then on, so a
# later synthesis changes the starting utilisation and not the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.48
set row_height 3.78
set width [format %.2f [expr {3965 * $site_width}]]
set height [format %.2f [expr {403 * $row_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $width $height]

# Core inset
# Edge-row n-wells and implants reach 0.39 um past the core, edge rails 0.22 um and
# their TopMetal1 via stacks 0.63 um. The core therefore stands in by that 0.63 um plus
# the widest spacing rule that meets it (NW.b1, 1.8 um), rounded up to whole sites and
# rows, so that a neighbour can abut the outline.
set inset_x [expr {6 * $site_width}]
set inset_y $row_height
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "$inset_x $inset_y [expr {$width - $inset_x}] [expr {$height - $inset_y}]" -site CoreSite
set core_utilisation [expr {100.0 * ($cell_area + $macro_area) / (($width - 2 * $inset_x) * ($height - 2 * $inset_y))}]
puts [format "floorplan: core inset %.2f um west and east, %.2f um north and south, utilisation %.2f%%" \
  $inset_x $inset_y $core_utilisation]

# Tracks
# The platform's Metal1 to Metal5 tracks miss the cells' grid, so we lay them on the
# site width in x and a ninth of the row height in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage floorplan
