# TopMetal1 supply straps of the core grid, shared by the power grid and pin stages
#
# The grid stacks vias from each Metal1 rail up to every strap. At the south edge the
# rail at y = 0 carries such a stack under each strap, whose Metal2 enclosure lies
# 0.02 um from a pin placed beside it (M2.b, runs/route-second-signoff), so the pin
# stage keeps pins clear of the straps.
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# Centres of the straps across a die of the given width, in um
proc strap_centres {die_width} {
  set centres {}
  for {set x $::strap_offset} {$x < $die_width} {set x [expr {$x + $::strap_pitch}]} {
    lappend centres $x
  }
  return $centres
}
