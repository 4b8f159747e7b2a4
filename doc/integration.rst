==========================================
Hannayite-BRX receiver: integration notes
==========================================

``brx`` is delivered as one flat hard block of 1,903.20 x 1,523.34 um in
IHP SG13G2, with nine two-port SRAMs inside. It takes samples from the DDC
on its west edge on ``clk_rx`` and serves the fabric on its east edge on
``hclk``, and it holds the keep-out of the chip's process and supply monitor
in its southern half. The ports and registers are specified in the
interface document and the inside of the block in the specification.

These notes describe release 1.4 (commit 7244768), a layout built by the
flow from synthesis and signed off. Unless a figure says otherwise, it comes
from the final database of release 1.4's release run and the hand-off views
written from it (record "Release 1.4"). The insertion delays, the clock
arrivals, the IR drop and the power will move a little with every routed
run, so the chip should take them again from the run it integrates.

Outline and boundary
====================

The outline is the die box from (0, 0) to (1,903.20, 1,523.34) um. The
core lies inside it, 2.88 um in from the west and east edges (six sites)
and 3.78 um in from the south and north edges (one row). The SRAMs, the
cell rows, their rails and the via stacks on the rails stay in the core,
and only the signal pins reach the outline. The table gives what lies
along each edge:

=====  ==================================================================================
Edge   What lies at the edge
=====  ==================================================================================
west   the preamble buffer SRAM from 3.78 to 140.75 um, the sample, ``clk_rx`` and
       ``rst_rx_n`` pins on Metal3 from 533 to 762 um, cell rows up to 846.72 um, and above
       that a 50 um corridor that carries routes on Metal2 to Metal5 but no cells
east   the AHB, ``hclk``, ``hresetn`` and stream pins on Metal3 from 152 to 762 um, cell
       rows up to 846.72 um, and above that a corridor like the west one
south  the preamble buffer from 2.88 to 705.71 um, then cell rows from 708.00 um, whose
       ``VSS`` rail carries a via stack up to each ``VSS`` strap, and the scan pins on
       Metal2 from 1,142 to 1,713 um
north  the eight replay banks (52.88 to 755.71 and 1,147.49 to 1,850.32 um), the
       corridors' routes, and cell rows in the central gap (757.92 to 1,145.28 um), whose
       ``VDD`` rail carries a via stack up to each ``VDD`` strap there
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
is the one that finds overlaps. Both checks pass on release 1.4's final
GDS. On the rebuild of release 1.0, whose core filled the die, both failed
(record "Layout checks for release 1.1").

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
pins are its TopMetal1 straps, 2.2 um wide, running over the core from its
south edge to its north edge:

=======  =====  ======================================
Net      Count  Centres
=======  =====  ======================================
``VSS``  25     x = 16.48 + 75.6 k um (k = 0 to 24)
``VDD``  25     x = 54.28 + 75.6 k um (k = 0 to 24)
=======  =====  ======================================

The straps start from the inset core's west edge, and they are the same in
releases 1.1 to 1.4.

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
``VDD``  1.71 mV (0.16%)  30.7 mV
``VSS``  1.14 mV (0.11%)  31.3 mV
=======  ===============  ==============

The drop is at the slow corner with the block drawing 38.6 mW on the
sustained workload, about 36 mA, in the sign-off of release 1.4's release
run (record "Release 1.4", commit 7244768). The worst point on ``VDD`` is a
clock buffer of the root gate's own registers in the cell rows south of the
west bank column (``clkbuf_1_1_u_gate_root_registers`` at (672.2, 695.0)
um), and on ``VSS`` a balance buffer of the clock trees
(``clock_balance_17017221`` at (880.3, 812.4) um). Release 1.3's release
run read 3.12 mV (0.29%) on ``VDD``, beside the sample input pins, and
1.54 mV (0.14%) on ``VSS`` (record "Release 1.3"). Release 1.0's rebuild
read 5.83 mV (0.54%) on ``VDD`` at a point where the analysis carried almost
no current along one rail under two decap cells (record "Fifth route:
rebuild on a new machine"). The power section lists what the figure leaves
out.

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
                          rows (841.44 to 1,061.76 by 268.38 to 495.18 um)
Metal1 to Metal5          none, behind routing obstructions over the square, with the
                          rails and their vias stopped at its edge
TopMetal1                 six supply straps, 2.2 um wide, ``VSS`` at x = 848.08, 923.68 and
                          999.28 um and ``VDD`` at 885.88, 961.48 and 1,037.08 um, with no
                          via below them, and 45,496 um² free between them
TopMetal2                 the chip's
========================  ================================================================

The straps are those of the block's grid that fall inside the square
(k = 11 to 13 in the table under Supplies). The placement blockage reaches
one row above the square, because it first grows by the 0.63 um reach of a
rail's via stack, whose TopVia1 otherwise stood 65 nm inside the square.

The n-wells of the cells beside the square reach 0.08 um into the halo and
nothing further. ``make check-keepout`` checks the rest on the final
database. It fails on a cell, a Metal1 to Metal4 shape or any Metal5 wire
or via pad of the block inside the 220 um square. On release 1.4's final
database it checked 157,633 cells and 59,875 routed nets and found no cell
and no wire of the block inside, with 0.0 um² of Metal5 in the square.
Release 1.0 was the last layout with Metal5 routes across the square
(record "Layout checks for release 1.1"). The routing obstructions are in
the database and the DEF but not in the GDS, which has no blockage layer,
so the keep-out must be taken from these figures, the DEF or the LEF.

The LEF shows the square open on Metal1 to Metal5, and on TopMetal1 apart
from the six straps, which it carries as ``VDD`` and ``VSS`` pin shapes.
``make handoff`` writes the block's own wires that it finds inside the
square on those layers into ``brx_notes.txt``, and these must read 0 before
the LEF is handed off. For release 1.4 they read 0 um² on Metal1 to
Metal5.

The monitor's own layout stays on Metal1 to Metal4 inside the 200 um
square, and the block gives it no supply or signal there. It reaches the
chip through via stacks from its Metal4 up through Metal5 and TopMetal1 to
the chip's TopMetal2, and its supply comes the same way from the chip's
TopMetal2 grid, or through TopVia1 from the block's straps that cross it.
A stack may land on Metal5 anywhere in the square, and a stack to
TopMetal2 needs its TopMetal1 landing between the straps, with the kit's
TopMetal1 spacing to them.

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
extracted parasitics in the sign-off of release 1.4, are:

=============  ========  ========  ========  ============================
Clock          Slow      Typical   Fast      Port registers off the mean
=============  ========  ========  ========  ============================
``clk_rx``     2.23 ns   1.44 ns   0.99 ns   0.10 ns at slow, 0.05 at fast
``hclk``       1.06 ns   0.68 ns   0.46 ns   0.17 ns at slow, 0.07 at fast
``clk_rx_d2``  2.31 ns   1.48 ns   1.01 ns   no functional port
``clk_rx_d4``  2.14 ns   1.40 ns   0.96 ns   no functional port
=============  ========  ========  ========  ============================

The last column is the sign-off's largest offset of a register on a port
path from that mean. On the divided clocks only the ends of scan chains 1
to 6 meet a port, and the functional models give those ports no arc. In
scan shift the means differ from these by less than 0.01 ns. The divided
clocks have no pin, and we balance them to ``clk_rx`` inside the block, so
the chip sees only the two clock pins. For example, with ``clk_rx`` at the
DDC's registers 2.23 ns after the block's pin at the slow corner, a sample
may take the whole 3.2 ns of its budget from the DDC's clock edge.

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

=======  ==========  ==========  ====================
Chain    Clock pin   Flip-flops  Shift time at 25 MHz
=======  ==========  ==========  ====================
0        ``clk_rx``  961         38.4 us
1        ``clk_rx``  959         38.4 us
2, 3     ``clk_rx``  951 each    38.0 us
4        ``clk_rx``  947         37.9 us
5        ``clk_rx``  949         38.0 us
6        ``clk_rx``  954         38.2 us
7        ``hclk``    789         31.6 us
=======  ==========  ==========  ====================

These are the chains of release 1.4, 7,461 flip-flops in all, of which 96
are the spare flip-flops (below).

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
pattern through every chain and compares every bit. ``make signoff`` runs
it on the final database, and on release 1.4's it passed on all eight
chains in 1,986 shift cycles at 40 ns.

Spare cells
===========

The block carries 48 groups of spare cells for metal-only changes, one in
every region of an 8 x 6 grid over the core. Each group has two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``,
``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``,
``sg13g2_antennanp`` and ``sg13g2_sdfrbpq_1``, 768 cells in all. Their
inputs are tied low by their own tie cells (the flip-flops' resets high),
and the diodes are unconnected. A query for ``spare_*`` finds them, and
``spare_c<column>r<row>_<cell>_<index>`` names the region (c0 west, r0
south, regions about 237 by 253 um) and the cell. The spare flip-flops are
clocked by the unit tree of the registers around them and sit on the scan
chains, so a change that uses one keeps full scan. In release 1.4, 16
groups are clocked by ``clk_rx``, 16 by ``clk_rx_d2``, 13 by ``clk_rx_d4``
and 3 by ``hclk``. The log of the flow's ``spares`` stage gives each
group's clock and place, and the specification, section Spare cells,
describes how the clock is chosen.

Every spare cell of release 1.4 is unused. Release 1.2 had taken 10 spare
cells of release 1.1's layout for ``STATUS[4]`` and ID version 2, and
releases 1.3 and 1.4 have both in their RTL. On release 1.1, two metal-only
trials passed the sign-off with no cell added, moved or resized (records
"Metal-only ECO trial with the spare cells (1.1)" and "ID version 2 as a
metal-only ECO (1.1)").

Release 1.4
===========

Release 1.4 is again a new layout, built by the same flow from synthesis.
The floorplan and pin scripts are those of release 1.3, so it keeps what the
chip's floorplan and grid depend on:

* the outline, the 211 ports, and the pins with their layers, positions
  and order (``brx_pins.csv``)
* the TopMetal1 supply straps and the TopVia1 cuts below them, so the
  chip's TopMetal2 grid and its feeds to the straps stay as they are
* the keep-out square with its placement blockage, its routing
  obstructions on Metal1 to Metal5 and its free TopMetal1 area

Below TopVia1 the placement, the cells, the clock trees and the routes are
new, so every mask from the front end to Metal5 and Via4 changes. The chip
must therefore take the whole GDS and every view of release 1.4 together
(netlists, LEF obstructions, parasitics, timing models and stand-alone
SDC), not the GDS alone. The insertion delays and the mean clock arrivals
move as well (sections Clocks and Timing models), so the chip's clock tree
must be balanced again against the new models.

At the ports, release 1.4 changes only what follows an rx reset while the
sinks still hold older words. The ``hclk`` side keeps a queue of 16 stops
per FIFO, so every rx reset is acknowledged at once, and a burst after it
is admitted by the free counts alone, however many rx resets come while the
older words wait. The interface document, section Reset of
the rx family alone, gives the sequence at the ports. Software and the
chip will notice nothing else at the ports.

A chip moving from release 1.2 also takes what release 1.3 changed. It
mended five receiver defects and the race between an rx reset and a
register write (record "Release 1.3, development"), and software will
notice these:

* ``DETECT_THRESHOLD`` resets to 0x0F00 in place of 0x0800
* after ``rst_rx_n``, a new burst is admitted while the sinks still hold
  older words, and the first burst is decoded with every register write
  made before or during the reset
* the derotator no longer starts from the last burst's trigger, and the
  peak search no longer takes a neighbouring period of the preamble

Power
=====

On the sustained workload (the bench's ``workload`` run, eight bursts
20 us apart, 278 us in all) the final netlist of release 1.4 draws 38.6 mW
at the slow corner, with extracted parasitics, ``clk_rx`` at 136 MHz and
``hclk`` at 50 MHz:

=================  =======
Part               Power
=================  =======
clock network      14.9 mW
registers          17.1 mW
logic              5.2 mW
SRAMs              1.4 mW
=================  =======

Of the total, 28.7 mW is internal, 9.9 mW switching and 0.08 mW leakage.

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
pins, both netlists' ports, every timing model's pins and the pin table
must agree, each stand-alone SDC must read onto the netlist without an
unmatched object, and the netlist with supplies must connect every pin as
the database does. For release 1.4 every view names the same 211 ports,
and the netlist with supplies agrees with the database on 446,757 pins,
251,951 of them supply pins.

=====================================  ===============================================================
View                                   Contents
=====================================  ===============================================================
``brx.gds``                            layout with fill, the nine SRAM layouts inside it
``brx.lef``                            outline, signal pins, TopMetal1 supply pins, obstructions per
                                       layer, open over the keep-out square on Metal1 to Metal5 and on
                                       TopMetal1 between the straps
``lib/brx_<mode>_<corner>_early.lib``  timing model for min paths, in ``func`` and ``shift`` at
                                       ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``lib/brx_<mode>_<corner>_late.lib``   timing model for max paths, at the same modes and corners
``verilog/brx.v``                      netlist without fill
``verilog/brx_lvs.v``                  netlist with supply connections, for the chip's LVS
``spef/brx_<corner>.spef``             parasitics at each corner
``sdc/brx_<mode>_<corner>.sdc``        stand-alone constraints of one mode, port delays as plain
                                       numbers from the clock edge at the port, exact at that corner
``brx_pins.csv``                       the pin order with each pin's layer and position
``brx_notes.txt``                      insertion delays, arcs left out and the keep-out's free area
=====================================  ===============================================================

Timing models
-------------

Each mode and corner has an early and a late model. The chip reads the
early one for min paths and the late one for max paths, for example in
OpenSTA::

   read_liberty -min brx_func_slow_1p08V_125C_early.lib
   read_liberty -max brx_func_slow_1p08V_125C_late.lib

Both carry the same setup and hold requirements. The early model gives
each output's earliest clock-to-output and the late model its latest, so
a hold check on a brx output at the chip reads the fastest path. For
example, a falling ``hrdata[4]`` leaves 2.261 ns after the ``hclk`` edge at
the pin at slow in the early model, where the single model that
``write_timing_model`` writes gives 4.577 ns.

The models carry the block's on-chip variation, the sign-off's 5% early and
late derates on cells and nets. The chip must therefore set no further
derate on the brx instance (for example ``set_timing_derate ... [get_cells
u_brx]``, or a derate on the library's cells), or the block's variation is
counted twice.

Every figure counts from the clock edge at the clock pin and the data edge
at the data pin, as the sign-off times the block: an ``sg13g2_buf_4``
drives every input, the clocks included, and 10 fF loads every output. The
drivers' own delay is not in the models, since the chip's own drivers take
their place, but their slew is. A chip driver with a slower edge at
``clk_rx`` or ``hclk`` lengthens the insertion delay and moves every arc of
that clock. Each output's clock-to-output is a table over its load, so the
chip's own load applies. Setup and hold are single values.

The models hold these arcs:

* setup and hold of every input against ``clk_rx`` or ``hclk``, and the
  earliest and latest clock-to-output of every output, rise and fall apart
* the clock pins' insertion delay, as ``min_clock_tree_path`` (earliest
  early arrival) and ``max_clock_tree_path`` (latest late arrival) of the
  rising edge at every flip-flop's clock pin and both clock pins of each
  SRAM, counted from the edge at the clock pin, so that the delay of the
  pin's driving cell is not in it. The clock gates' own pins are not
  counted, and the divided clocks count under ``clk_rx``. The project's
  clock check, which holds the specification's insertion targets, counts
  from the clock's edge at its source instead and so includes the driver
  (``sg13g2_buf_4``, about 25 ps on ``clk_rx`` and 0.11 ns on ``hclk`` at
  slow). OpenSTA 3.1.0 takes both clock-tree arcs from whichever model it
  reads first, whatever ``-min`` and ``-max`` say. Both models carry the
  same insertion figures, so this does no harm here.

The insertion delays are the same in both modes. These come from the models
of release 1.4's release run (record "Release 1.4"), which
``make handoff-compare`` held to flat timing within 0.01 ps:

=============  ===============  ===============  ===============
Clock pin      Slow             Typical          Fast
=============  ===============  ===============  ===============
``clk_rx``     1.958-2.541 ns   1.260-1.668 ns   0.852-1.179 ns
``hclk``       0.746-1.060 ns   0.475-0.682 ns   0.325-0.461 ns
=============  ===============  ===============  ===============

Release 1.3's models read ``clk_rx`` at 1.967-2.615 ns and ``hclk`` at
0.886-1.151 ns at slow (record "Release 1.3").

In functional mode ``rst_rx_n`` has no arc, because the block bounds it by a
7.353 ns maximum delay from the pin through the reset synchroniser and
takes no hold on it. The two mode pins, which that mode holds constant,
have none either, and neither do ``scan_in[2]`` to ``[6]`` and
``scan_out[1]`` to ``[6]``, whose chains begin or end on the divided
clocks. The shift models time every chain port, ``scan_en`` and
``rst_rx_n`` against their clock pins. The unread and constant AHB-Lite
ports of the interface document have no arcs in either mode.

The fast models read the SRAM's fast view, which the kit characterises at
-55 C, against -40 C for the cells.

Accuracy
--------

``write_timing_model`` cannot give these models by itself. It keeps one
clock-to-output per output, the latest path's, which a chip tool then also
uses for hold. It sets the SDC's derates aside, and it counts the clock
pin's driver into every arc. We therefore use its output only for the
pins, their capacitance and each output's table over load. Every value is
set from flat timing of the routed block with the committed SDC, one
session for each mode and corner, as the sign-off times it.

``make handoff-compare`` reads each pair of models into a chip-level
netlist (the block alone, driven and loaded as the sign-off does it) in
OpenSTA, and holds every arc to flat timing within 1 ps. At the sign-off's
port conditions only rounding can part them (values carry 0.01 ps). One
detail matters here: a chip tool reads an output's table at its load plus the
pin's own capacitance, which is the block's wire from the output buffer to
the pin (about 2 fF), so each table is set at 10 fF plus that capacitance.
Set at 10 fF alone, the stream outputs read up to 4.3 ps late at slow on
the rebuild of release 1.0 (record "Hand-off views of release 1.1").

Away from the sign-off's port conditions the models can differ from flat
timing as follows:

* An output's table keeps the slope of the tool's table, which is the
  output buffer's own table without derate, interpolated linearly between
  its load points (1 fF and 93.6 fF for the ``sg13g2_buf_4`` at the
  outputs). It therefore lacks the 5% derates on the part of the delay that
  the load adds. At 50 fF at slow we measured the late model 2.4 to 3.7 ps
  early and the early model 1.9 to 6.5 ps late against flat timing on the
  rebuild of release 1.0 (same record), both optimistic, and the error
  grows with the distance from 10 fF. This was not measured again on
  releases 1.3 and 1.4.
* Setup and hold assume the ``sg13g2_buf_4`` slew at the pins, so a chip
  driver with a slower edge moves them.

Constraints and netlist
-----------------------

The stand-alone SDC of a mode and corner folds that corner's reference
register arrivals into the port delays (the late arrival into ``-max``, the
early into ``-min``), so it gives the committed SDC's port slacks at that
corner only. ``make handoff-compare`` times each one flat and requires the
committed SDC's slack on every port.

``verilog/brx_lvs.v`` is checked against the database's connectivity, not
with the kit's LVS deck, because that deck had not extracted the block
after an hour (see the record "Hand-off views of release 1.1").
Every instance but the fill cells must be present with its master, every
signal pin on the net that the database gives it, and every supply pin
(``VDD``, ``VSS``, and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!``) on
``VDD`` or ``VSS`` as the database connects it. The sign-off's own LVS
extracts the GDS and requires every pin and port on the net that the
database gives it, so the two checks together tie the handed-off netlist
to the GDS.
