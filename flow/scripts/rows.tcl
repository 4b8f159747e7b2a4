# Rows: cut around the SRAMs and the keep-out

source flow/scripts/load.tcl
load_stage pins

# The kit has no tap or end-cap cells, so the rows are only cut. A 2 um margin keeps
# cells off the SRAM pins' access points.
cut_rows -halo_width_x 2 -halo_width_y 2

# cut_rows leaves rows under placement blockages. We split every row that crosses the
# keep-out, so that the Metal1 followpins stop at its edge.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
    if {[$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$row_box yMin]
    set left_sites [expr {([$box xMin] - [$row_box xMin]) / $site_width}]
    set right_x [expr {[$box xMax] + ($site_width - ([$box xMax] - [$row_box xMin]) % $site_width) % $site_width}]
    set right_sites [expr {([$row_box xMax] - $right_x) / $site_width}]
    set row_x [$row_box xMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

save_stage rows
