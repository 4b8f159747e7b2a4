# TopMetal1 supply straps of the core grid, shared by the power grid and pin stages
#
# The grid stacks vias from each Metal1 rail up to every strap. When the core filled
# the die, the rail at the south edge carried such a stack under each strap, whose
# Metal2 enclosure lay 0.02 um from a pin placed beside it (M2.b,
# runs/route-second-signoff), so the pin stage keeps pins clear of the straps. With
# the core inset by a row, the stacks stand 2.4 um above the pins, and the clearance
# stays as a margin.
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6

# Centres of the VSS and VDD straps across a core that starts at core_left and ends at
# core_right, in um. pdngen counts the offset from the core's edge and puts the second
# net's strap half a pitch after the first.
proc strap_centres {core_left core_right} {
  set centres {}
  set step [expr {$::strap_pitch / 2}]
  for {set x [expr {$core_left + $::strap_offset}]} {$x < $core_right} {set x [expr {$x + $step}]} {
    lappend centres $x
  }
  return $centres
}
