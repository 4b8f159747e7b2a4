# Pin placement by edge, away from the SRAMs

source flow/scripts/load.tcl
source flow/scripts/straps.tcl
load_stage keepout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# West edge, 0.35 to 0.50 H: samples, clk_rx and its reset
set west [get_ports {clk_rx rst_rx_n rx_i[*] rx_q[*] rx_valid}]
set_io_pin_constraint -pin_names $west \
  -region [format "left:%.2f-%.2f" [expr {0.35 * $height}] [expr {0.50 * $height}]]

# East edge, 0.10 to 0.50 H: AHB-Lite and both streams
set east [get_ports {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]
  hreadyout hresp hrdata[*] m_axis_* desc_*}]
set_io_pin_constraint -pin_names $east \
  -region [format "right:%.2f-%.2f" [expr {0.10 * $height}] [expr {0.50 * $height}]]

# South edge, 0.60 to 0.90 W: scan
set south [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.2f-%.2f" [expr {0.60 * $width}] [expr {0.90 * $width}]]

# Metal2 pins on the south and north edges stay 1 um clear of the via stacks that join
# the edge rails to each TopMetal1 strap. The first and last straps lie over 13 um from
# the west and east edges, so the Metal3 pins there meet none.
set exclusions {}
set clearance [expr {$strap_width / 2 + 1.0}]
foreach centre [strap_centres $width] {
  foreach edge {bottom top} {
    lappend exclusions -exclude [format "%s:%.2f-%.2f" $edge [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
  }
}

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -corner_avoidance 20 {*}$exclusions

save_stage pins
