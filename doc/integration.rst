==========================================
Hannayite-BRX receiver: integration notes
==========================================

``brx`` is delivered as one flat hard block of 1,903.20 x 1,523.34 um in
IHP SG13G2, with nine two-port SRAMs inside. It takes samples from the DDC
on its west edge on ``clk_rx`` and serves the fabric on its east edge on
``hclk``, and it holds the keep-out of the chip's process and supply monitor
in its southern half. The ports and registers are specified in the
interface document and the inside of the block in the specification.

Unless a figure says otherwise, it comes from the final database of the
seventh full sign-off run in the record "Fifth route: clean rebuild and
sign-off" (commit c429c42, release 1.0). The insertion delays, the IR drop, the power
and the routes over the keep-out will move a little with every routed run,
so the chip should take them again from the run it integrates.

Outline and boundary
====================

The outline is the die box from (0, 0) to (1,903.20, 1,523.34) um. From
release 1.1 the core lies inside it, 2.88 um in from the west and east
edges (six sites) and 3.78 um in from the south and north edges (one row).
The SRAMs, the cell rows, their rails and the via stacks on the rails stay
in the core, and only the signal pins reach the outline. The table gives
what lies along each edge as placed in release 1.0. Release 1.1 moves the
SRAMs and the rows in with the core edges:

=====  ==================================================================================
Edge   What lies at the edge
=====  ==================================================================================
west   the preamble buffer SRAM from 0 to 137 um, the sample, ``clk_rx`` and ``rst_rx_n``
       pins on Metal3 from 533 to 762 um, cell rows up to 855 um, and above that a 50 um
       corridor that carries routes on Metal2 to Metal5 but no cells
east   the AHB, ``hclk``, ``hresetn`` and stream pins on Metal3 from 152 to 762 um, cell
       rows up to 855 um, and above that a corridor like the west one
south  the preamble buffer from 0 to 703 um, then cell rows, whose ``VSS`` rail carries a
       via stack up to each ``VSS`` strap, and the scan pins on Metal2 from 1,142 to
       1,713 um
north  the eight replay banks (50 to 753 and 1,150 to 1,853 um), the corridors' routes,
       and cell rows in the central gap, whose ``VDD`` rail carries a via stack up to
       each ``VDD`` strap there
=====  ==================================================================================

The margin comes from the edge rows' own shapes, which reach past the
row ends and the outer rails: n-wells and implants by up to 0.39 um, the
rails by 0.22 um and the via stacks on them by 0.63 um on TopMetal1. The
widest spacing rule that meets any of them is 1.80 um between n-wells of
different nets (NW.b1), so the margin must be at least 0.63 + 1.80 =
2.43 um, rounded up to whole sites and rows.

A neighbour may therefore abut the outline directly. Its cells, rows and
wires may reach the outline on every layer, and no ring around the block
is kept free. Two things at the edge still belong to the block:

* The signal pins touch the outline on their layer (see Pins). The chip's
  wire to a pin joins it along the pin's track, and its other shapes on
  that layer keep the layer's spacing from the pin.
* TopMetal2 over the block belongs to the chip (see Supplies), and the
  block draws nothing on it.

Two of our own checks in ``make signoff`` hold the block to this:

================================  ================================================================
Check                             What must hold
================================  ================================================================
``make check-gds-outline``        every shape of the final GDS, on every layer and through the
                                  SRAM and cell layouts, lies inside the DEF's die box
``make check-kit-drc-abutment``   the kit's NWell, Metal1, Metaln (Metal2 to Metal5) and
                                  TopMetal1 tables give no marker with the block between
                                  neighbours: copies of itself on its east and north edges, and
                                  rows of the kit's ``sg13g2_decap_8`` with one minimum-width wire
                                  per layer from Metal2 to TopMetal1 flush with the other edges
                                  (leaving out the pin layer of that edge)
================================  ================================================================

A shape that overlaps a neighbour's shape merges with it, so the kit's
tables read an overlap as one shape and report nothing. The outline check
is the one that finds overlaps. On the release 1.0 rebuild, whose core
filled the die, both checks fail (record "Layout checks for release 1.1").

Apart from the abutment check, DRC and LVS were run on the block alone. Its
DRC does not check metal density, and the block holds filler cells but no
metal fill, so the chip's density fill and check must cover it.

Pins
====

The west edge faces the DDC and the east edge the fabric. Horizontal pins
are on Metal3 and the south pins on Metal2, 0.72 um long from the edge,
on the routing tracks. The pin table ``flow/pin_table.csv`` is the pin
order: it lists every signal pin with its edge, layer and interface, in
order along the edge (west and east from south to north, south from west to
east). Each interface is one group in bit order, one free slot apart from
the next, and the groups are spread evenly over each edge's span:

=====  ====================  ========  ==================================================================  =====
Edge   Span                  Pitch     Order                                                               Count
=====  ====================  ========  ==================================================================  =====
west   533 to 762 um         8.40 um   ``rx_i[0..11]``, ``rx_valid``, ``clk_rx``, ``rst_rx_n``,               27
                                       ``rx_q[0..11]``
east   152 to 762 um         3.36 um   data stream, descriptor stream, AHB-Lite                            166
south  1,142 to 1,713 um     31.68 um  ``scan_mode``, ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``   18
=====  ====================  ========  ==================================================================  =====

``make handoff`` writes the same order with each pin's layer and position
as placed (``brx_pins.csv``). No pin sits on the north edge. The south pins
keep 1 um clear of the via stacks under the ``VSS`` straps.

Supplies
========

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal, with
the SRAMs' ``VDD!`` and ``VDDARRAY!`` joined to ``VDD`` inside. Its supply
pins are its TopMetal1 straps, 2.2 um wide, running the full height of the
block:

=======  =====  ======================================
Net      Count  Centres
=======  =====  ======================================
``VSS``  26     x = 13.6 + 75.6 k um (k = 0 to 24), and 1,880.18 um
``VDD``  25     x = 51.4 + 75.6 k um (k = 0 to 24)
=======  =====  ======================================

TopMetal1 belongs to the block over its whole outline. TopMetal2 belongs
to the chip, and the block draws nothing on it. The chip may run its own
TopMetal2 grid and signals over the block anywhere, and must feed every
strap from its grid through TopVia2, along the strap's length. The sign-off
analysis holds every strap at the ideal supply, so a strap that the chip
leaves unfed raises the block's drop above the figures below.

The specification allows 3% static IR drop per rail at the slow corner,
32.4 mV at 1.08 V, for the block and the chip's grid together. The block
takes its drop from the TopMetal1 pins down, and the chip's grid up to
those pins gets the rest:

=======  ===============  ==============
Rail     Block's drop     Left for chip
=======  ===============  ==============
``VDD``  5.83 mV (0.54%)  26.6 mV
``VSS``  1.43 mV (0.13%)  31.0 mV
=======  ===============  ==============

The drop is at the slow corner with the block drawing 37.3 mW on the
sustained workload, about 35 mA. The worst point on ``VDD`` is a clock
balance buffer in the central gap beside the north end of bank 2, just
below the 2 um gap between banks 1 and 2 (``clock_balance_30716797`` at
(758.4, 1,183.6) um); on
``VSS`` it is a clock balance buffer in the logic south of the bank block
(``clock_balance_1016500`` at (946.5, 771.4) um). The ``VDD`` drop rose
from 0.21% in the sixth run, with plain fill, to 0.31% with decaps on the
same database and 0.54% here. At that point the analysis carries almost
no current along the rail under two decap cells, although the rail is one
wire, and the pins west of them read 4.0 mV more than those east of them
(record "Fifth route: rebuild on a new machine"). Elsewhere the drop stays
under 2.2 mV. The power section lists what the figure leaves out.

Monitor keep-out
================

The chip's process and supply monitor takes a 200 um square centred at
(951.6, 380.8) um in block coordinates, that is (0.5 W, 0.25 H). The chip
must place the block so that this point falls at the die centre. With its
10 um halo, the block keeps a 220 um square from (841.6, 270.8) to
(1,061.6, 490.8) um.

========================  ================================================================
Inside the 220 um square  Block's use
========================  ================================================================
cells                     none, behind a hard placement blockage widened to whole sites and
                          rows (841.44 to 1,061.76 by 268.38 to 491.40 um)
Metal1 to Metal4          none, behind routing obstructions over the square, with the
                          rails and their vias stopped at its edge
Metal5                    signal routes of the block, about 2,200 um² of the 48,400 um²
                          by the KLayout query
TopMetal1                 six supply straps, ``VSS`` at x = 845.2, 920.8 and 996.4 um and
                          ``VDD`` at 883.0, 958.6 and 1,034.2 um, with no via below them
TopMetal2                 the chip's
========================  ================================================================

The n-wells of the cells beside the square reach 0.08 um into the halo and
nothing further. ``make check-keepout`` checks the rest on the final
database. It fails on a cell, a Metal1 to Metal4 shape or, from release 1.1,
any Metal5 wire or via pad of the block inside the 220 um square. The cells
and Metal1 to Metal4 passed on the sixth and seventh runs' databases, and
on the release 1.0 rebuild the check finds 2,276.7 um² of Metal5 there from
60 nets (record "Layout checks for release 1.1"). The routing obstructions are in the
database and the DEF but not in the GDS, which has no blockage layer, so
the keep-out must be taken from these figures or the DEF.

The monitor's own layout stays on Metal1 to Metal4 inside the 200 um
square, and the block gives it no supply or signal there. It reaches the
chip through via stacks from its Metal4 up through Metal5 and TopMetal1 to
the chip's TopMetal2, and its supply comes the same way from the chip's
TopMetal2 grid, or through TopVia1 from the block's straps that cross it.
Each stack needs a Metal5 landing clear of the block's Metal5 routes, and
a stack to TopMetal2 also a TopMetal1 landing between the straps. The block
reserves no Metal5 landing today. The chip team should give us the stack
positions, so that we can block Metal5 there before routing. Until then,
every position must be checked against the GDS of the run in use.

Clocks
======

The chip drives two clock pins. ``clk_rx`` (136 MHz) enters on the west
edge and is the root of ``clk_rx_d2`` and ``clk_rx_d4``, which the block
divides itself. ``hclk`` (50 MHz) enters on the east edge and is
asynchronous to ``clk_rx``. Every input, the clocks included, is timed as
driven by an ``sg13g2_buf_4``.

The port budgets of the interface document count from the mean arrival of
the port's clock at the block's registers, not from the edge at the pin,
because the constraints set every port delay against the register nearest
that mean (``at_mean_arrival``). The chip's tree must therefore deliver
each edge to the block's pin earlier than to its own registers on those
paths by the block's insertion delay. The means in functional mode, on
extracted parasitics, are:

=============  ========  ========  ========  ============================
Clock          Slow      Typical   Fast      Port registers off the mean
=============  ========  ========  ========  ============================
``clk_rx``     2.02 ns   1.30 ns   0.89 ns   0.14 ns at slow, 0.05 at fast
``hclk``       1.15 ns   0.73 ns   0.50 ns   0.07 ns at slow, 0.03 at fast
``clk_rx_d2``  2.10 ns   1.36 ns   0.93 ns   no port
``clk_rx_d4``  2.05 ns   1.34 ns   0.92 ns   no port
=============  ========  ========  ========  ============================

The last column is the sign-off's largest offset of a register on a port
path from that mean. In scan shift the means differ from these by 0.05 ns
at most. The divided clocks have no port, and we balance them to
``clk_rx`` inside the block, so the chip sees only the two pins. For
example, with ``clk_rx`` at the DDC's registers 2.02 ns after the block's
pin at the slow corner, a sample may take the whole 3.2 ns of its budget
from the DDC's clock edge.

Resets
======

Each clock domain has its own reset pin, and either can be applied alone:

============  ===========  ==============================================  ==================================================
Reset         Domain       Assertion and release                           Seen from outside
============  ===========  ==============================================  ==================================================
``rst_rx_n``  rx family    asserted and released at any time, released     AHB registers kept and still served, ``STATUS[3]``
                           inside after two ``clk_rx`` edges               high, FIFO contents delivered, cut burst closed
``hresetn``   ``hclk``     asserted asynchronously, released               registers to defaults, both ``tvalid`` low at once,
                           synchronously to ``hclk`` within its 10 ns      the receiver drops its burst
                           input budget
============  ===========  ==============================================  ==================================================

No port accepts a transfer while the logic behind it is in reset. The
interface document gives the whole sequence at the ports for each case.

At power-up both resets are low, and the chip may release them in either
order. Both clocks must run through the release, because each domain sees
the other's reset and release only through synchronisers, and neither side
accepts a transfer until both are out of reset and each has seen the
other's release. The receiver then stays idle with the register defaults
until software sets ``CONTROL.ENABLE``.

The first access after each reset:

* After ``hresetn`` rises, an AHB transfer whose address phase is in the
  first ``hclk`` cycle is taken normally. ``STATUS[2]`` reads 1 until the
  receiver has taken the defaults, and 0 within 12 ``hclk`` cycles.
* After ``rst_rx_n`` rises, the first sample taken is the one present at
  the third ``clk_rx`` edge (``n = 1``). The AHB slave never stopped, and
  the block sends the stored configuration again, about 26 ``clk_rx``
  cycles after the release. ``STATUS[2]`` stays high until it has landed.
  A new packet or descriptor is offered about 2 ``clk_rx_d4`` and 2
  ``hclk`` cycles after the release.
* A register written while the rx family is in reset is stored and sent
  when it leaves reset.

After scan shift both resets must be applied before functional use,
because the registers leave scan with the chains' contents.

Scan
====

Every flip-flop but the two of the divider's phase counter is on one of
eight chains, stitched in the layout. The rx family is stitched clock by
clock (the flip-flops behind the ``clk_rx`` root gate first, then those of
``clk_rx_d2`` and ``clk_rx_d4``), so a chain passes from one clock tree to
another at most once:

======  ==========  =================  ===========================
Chain   Clock pin   Flip-flops         Shift time at 25 MHz
======  ==========  =================  ===========================
0       ``clk_rx``  955                38.2 us
1       ``clk_rx``  957                38.3 us
2       ``clk_rx``  943                37.7 us
3, 4    ``clk_rx``  939 each           37.6 us
5       ``clk_rx``  941                37.6 us
6       ``clk_rx``  946                37.8 us
7       ``hclk``    603                24.1 us
======  ==========  =================  ===========================

These are the chains of release 1.1, which hold the 94 spare flip-flops
(below) besides the design's.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes the two
clocks, so the block needs no lock-up latch, and the tester may drive both
clock pins from one clock or from two.

In shift ``scan_mode`` and ``scan_en`` are both high and both clock pins
run at 25 MHz. ``scan_mode`` forces the d2 and d4 root gates open, so every
register of the rx family shifts on ``clk_rx``. It also holds the phase
counter at zero and bypasses the rx reset synchroniser, so that
``rst_rx_n`` acts on the domain directly. ``scan_en`` selects every
flip-flop's scan input and opens every unit clock gate. Both resets must
stay high while shifting.

The shift constraints give each clock 40 ns with 1.2 ns setup uncertainty.
The chip has 16 ns of each period outside every port, ``rst_rx_n``
included, counted from the mean register arrival, and the minimum input
delay is zero. An input must therefore not change before the edge has
reached the block's registers, the insertion delay above after the edge at
the pin. Paths between ``clk_rx`` and ``hclk`` are bounded at 40 ns.

In functional mode ``scan_mode`` and ``scan_en`` must be held low. Each
``scan_out`` then follows the last flip-flop of its chain, so it toggles in
normal operation, while the RTL ties it low.

Only shift is constrained and signed off. Capture with ``scan_mode`` high
and ``scan_en`` low is not timed, and no test patterns come with the
block. The project's scan shift simulation (``make check-scan``) shifts a
pattern through every chain and compares every bit. On the seventh run's
final database it passed on all eight chains (run with
``CHECKS_SCAN_DB=build/flow/final.odb``; ``make signoff`` runs it on the
final database from commit 5318521 on, and ran it on the placed one
before).

Spare cells
===========

The block carries 47 groups of spare cells for metal-only changes, one in
every region of an 8 x 6 grid over the core that holds logic (all but
c7r4, under the east bank column). Each group has two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``,
``sg13g2_antennanp`` and ``sg13g2_sdfrbpq_1``, 752 cells in all. Their
inputs are tied low by their own tie cells (the flip-flops' resets high),
and the diodes are unconnected. A query for ``spare_*`` finds them, and
``spare_c<column>r<row>_<cell>_<index>`` names the region (c0 west, r0
south, regions about 237 by 253 um) and the cell. The spare flip-flops are
clocked by the unit tree of the registers around them and sit on the scan
chains, so a change that uses one keeps full scan. The specification,
section Spare cells, lists the groups' clocks by region.

Power
=====

On the sustained workload (the bench's ``workload`` run, eight bursts
20 us apart, 278 us in all) the final netlist draws 37.3 mW at the slow
corner, with extracted parasitics, ``clk_rx`` at 136 MHz and ``hclk`` at
50 MHz:

=================  =======
Part               Power
=================  =======
clock network      14.1 mW
registers          16.4 mW
logic              5.5 mW
SRAMs              1.4 mW
=================  =======

Of the total, 27.6 mW is internal, 9.6 mW switching and 0.08 mW leakage.

What these figures leave out:

* The SRAMs' share is an estimate. It rests on the kit's Liberty for the
  macro, which gives a fixed energy per pin transition, and DRC and LVS
  treat the macro as a black box.
* The activity comes from a simulation without cell delays, so glitch
  power is left out.
* Power and IR drop were analysed at the slow corner only.
* The IR drop is static. Dynamic drop has not been analysed, and neither
  have current density in the straps or the SRAMs' own supply networks.

Hand-off views
==============

``make handoff`` writes the views from the final routed database into
``build/handoff/`` and reads them back against each other: the abstract's
pins, both netlists' ports, the three timing models' pins and the pin table
must agree, and each stand-alone SDC must read onto the netlist without an
unmatched object.

===========================  ==================================================================
View                         Contents
===========================  ==================================================================
``brx.gds``                  layout with fill, the nine SRAM layouts inside it
``brx.lef``                  outline, signal pins, TopMetal1 supply pins, obstructions per layer
                             with the keep-out square open on Metal1 to Metal4
``lib/brx_<corner>.lib``     timing model in functional mode at slow, typical and fast, from
                             extracted parasitics, with the clock pins' insertion delay
``verilog/brx.v``            netlist without fill
``verilog/brx_lvs.v``        netlist with supply connections, for the chip's LVS
``spef/brx_<corner>.spef``   parasitics at each corner
``sdc/brx_func.sdc``,        stand-alone constraints, port delays as plain numbers from the clock
``sdc/brx_shift.sdc``        edge at the port
``brx_pins.csv``             the pin order with each pin's layer and position
``brx_notes.txt``            what the models leave out
===========================  ==================================================================

The timing models carry no on-chip variation, since ``write_timing_model``
sets the derates aside, and each output keeps only its latest
clock-to-output, which a chip-level tool also uses for hold. The chip must
therefore take output hold from flat timing or from the earliest output
figures in the record "Hand-off views against flat timing", and keep the setup and hold margins
that the record lists. The scan ports on the divided clocks and the two
mode pins have no arcs in the functional model. The fast model reads the
SRAM's fast view, which the kit characterises at -55 C, against -40 C for
the cells.
