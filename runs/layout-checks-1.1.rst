===============================
Layout checks for release 1.1
===============================

In release 1.0 the core filled the die, so the GDS reached past the outline and a
neighbour could not abut the block, and the block's Metal5 routes crossed the monitor's
keep-out, where the monitor's via stacks must pass. Release 1.1 insets the core and keeps
Metal5 free over the square. Three of our own layout checks hold the final database to
this in ``make signoff``. Two are new (the GDS outline check and the kit's tables with
abutting neighbours), and the keep-out check now covers Metal5.

The release 1.1 database did not exist yet, so we wrote and ran the checks on the final
database, DEF and GDS of the eighth run's clean rebuild (commit 33383cc, whose flow is
release 1.0's, kept outside the repository), copied into ``build/flow``. There every check must fail, and
every figure below comes from that database. The outline and keep-out checks are those of
commits 5dcbf93 and 05dc36f, and the abutment check came with this record. The tools were
KLayout 0.30.8 (Python module 0.30.12) and OpenROAD 26Q2.

GDS outline
===========

``scripts/check_gds_outline.py`` takes the die box from the DEF's ``DIEAREA`` and queries
every layer of the GDS through the whole hierarchy for shapes that reach past it. A layer
whose hierarchical bounding box lies inside is passed without a query. ``make
check-gds-outline`` took 3 s and failed on 17 layers:

.. code-block:: text

   layer                  shapes out              W/E/S/N um  worst um  side   shape (um), cell
   NWell.drawing 31/0            530     0.24/0.24/0.00/0.39     0.390  north  (949.680, 1521.310) (953.520, 1523.730), sg13g2_decap_8
   Metal1.drawing 8/0            525     0.00/0.00/0.22/0.22     0.220  north  (755.040, 1523.120) (1148.160, 1523.560), brx
   Metal5.drawing 67/0            60     0.00/0.00/0.31/0.31     0.310  north  (1108.835, 1523.030) (1110.765, 1523.650), brx
   TopMetal1.drawing 126/0       120     0.00/0.00/0.63/0.63     0.630  north  (1108.700, -0.220) (1110.900, 1523.970), brx
   check_gds_outline: FAIL, shapes on 17 layers reach past the die outline

.. list-table:: Worst overhang per layer, release 1.0 rebuild (33383cc)
   :header-rows: 1

   * - Layers
     - West
     - East
     - South
     - North
   * - NWell
     - 0.24
     - 0.24
     - 0
     - 0.39
   * - pSD
     - 0.16
     - 0.07
     - 0.18
     - 0
   * - Activ / Cont
     - 0
     - 0
     - 0.15 / 0.08
     - 0.15 / 0.08
   * - Metal1 (drawing and pin)
     - 0
     - 0
     - 0.22
     - 0.22
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 0
     - 0
     - 0.14 / 0.10 / 0.14 / 0.31
     - 0.14 / 0.10 / 0.14 / 0.31
   * - Via1 to Via4 / TopVia1
     - 0
     - 0
     - 0.10 / 0.21
     - 0.10 / 0.21
   * - TopMetal1 (drawing and pin)
     - 0
     - 0
     - 0.63
     - 0.63

These are the figures of the design review's boundary finding. The Metal2 to TopMetal1
shapes are the via stacks on the edge rails.

``make check-gds-outline-fault`` adds one Metal5 box reaching 1 um past the east edge, in a
cell of its own, and requires the check to name that cell:

.. code-block:: text

   Metal5.drawing 67/0            61     0.00/1.00/0.31/0.31     1.000  east   (1901.200, 761.170) (1904.200, 762.170), outline_fault
   outline check failed on the shape past the east edge, as it must

Kit tables with abutting neighbours
===================================

``scripts/kit_drc_abutment.py`` writes a layout in which the block has a neighbour on every
edge. A copy of the block abuts its east edge and another its north edge, so each edge of
the block meets the opposite edge of a block built the same way, on the same track grid.
Two copies alone never put a shape flush with the outline on release 1.1, so the four free
edges (west and south of the block, east of the east copy, north of the north copy) meet
rows of the kit's ``sg13g2_decap_8``, as the chip's own rows would stand, with the cells'
n-well on the side that faces the block. Along those edges one minimum-width wire per layer
from Metal2 to TopMetal1 runs flush with the outline, apart from the layer of that edge's
pins. A strip of kit cells alone would have tested no layer above Metal1.

``make check-kit-drc-abutment`` runs the kit's NWell, Metal1, Metaln and TopMetal1 tables on
it. ``check-kit-drc`` runs only NWell and Metaln, but at the outline it is the Metal1 rails
and the TopMetal1 via stacks that reach furthest. ``scripts/kit_drc_seams.py`` counts the
markers by the seam within 5 um of them and fails on any marker. The whole layout is
checked, so no reduction was needed. The tables run as three parallel processes of one
thread each (``--mp=3 --density_thr=1``) and the target took 14 min 49 s of wall time
(NWell 765 s, Metal1 874 s, Metaln 279 s, TopMetal1 57 s).

.. code-block:: text

     north edge, copy's south edge    M1.b       1150 e.g. (749.27, 1523.05) (750.50, 1523.12)
     north edge, copy's south edge    M2.b       2484 e.g. (500.42, 1523.31) (500.95, 1523.37)
     north edge, copy's south edge    NW.b        318 e.g. (690.63, 1522.76) (690.86, 1523.92)
     north edge, copy's south edge    NW.b1         1 e.g. (753.62, 1523.73) (1149.58, 1525.09)
     north edge, decap rows           M2.b       2068 e.g. (1402.01, 3046.65) (1402.79, 3046.68)
     south edge, decap rows           M1.b        735 e.g. (473.85, 0.22) (477.29, 0.29)
   check_kit_drc_abutment: FAIL, 8794 markers in abutment_abutment_full.lyrdb

.. list-table:: Markers by seam and rule, release 1.0 rebuild (33383cc)
   :header-rows: 1

   * - Block's edge
     - Neighbour
     - Markers
   * - north
     - copy's south edge
     - 4,117: M1.b 1,150, M1.e 141, M2.a 10, M2.b 2,484, M3.b 13, NW.b 318, NW.b1 1
   * - north (of the north copy)
     - decap rows and flush wires
     - 3,804: M1.b 1,476, M1.e 260, M2.b 2,068
   * - south
     - decap rows and flush wires
     - 863: M1.b 735, M1.e 128
   * - west
     - decap rows and flush wires
     - 10: M1.b 8, M1.e 2
   * - east
     - copy's west edge
     - 0
   * - east (of the east copy)
     - decap rows and flush wires
     - 0
   * - away from the seams
     -
     - 0

To see that the neighbours themselves and the block alone give no marker, we ran the same
tables once on a copy of the layout in which every neighbour stood 5 um out from the
outline (written by a copy of the script with that offset, not kept). It passed with no
marker in 9 min 42 s, so every marker above comes from a seam.

Most markers lie where an SRAM meets the outline. The replay banks on the north edge and
the preamble buffer on the south edge draw Metal1 taps 0.29 um inside their own outline, and
a neighbour's rail reaching 0.22 um past the outline comes within 0.07 um of them (M1.b,
0.18 um). The banks' Metal2 comes as close to a flush Metal2 wire and to the preamble
buffer of the copy above (M2.b). Where rows meet rows, on the east and west edges, the
n-wells and rails of the two sides overlap and merge, so the tables see nothing there.

On release 1.0 the edge rails of the block and of its neighbours overlap at the north and
south seams (a ``VDD`` rail on a ``VSS`` rail), and so do the TopMetal1 straps and via
stacks, so in the kit's connectivity the supplies of the block and its neighbours are
shorted together. NW.b1 applies only between n-wells of different nets, which we take to be
why it finds a single marker here. The TopMetal1 via stacks merge with the neighbours'
TopMetal1 instead of giving TM1.b markers. A merged overlap gives no spacing marker, so the outline check is the one that
finds overlaps. On release 1.1 nothing should overlap, and both rules then apply in full.

Keep-out on Metal5
==================

``scripts/check_keepout.tcl`` now also fails on every Metal5 shape of the block inside the
220 um square with its halo: signal and clock wires, supply wires, and the Metal5 pads of
Via4 and TopVia1. A via is judged by its own Metal5 pads. The three ``VSS`` TopVia1 stacks
on the rail just north of the square (y = 491.18 to 491.62 um, under the straps at x =
845.2, 920.8 and 996.4 um) reach 0.065 um into the square on TopMetal1 only, so they do not
count. The TopMetal1 straps stay, and none has a via below it inside the square. The check
merges the Metal5 area it finds and lists every finding beside the database. ``make
check-keepout`` took 16 s:

.. code-block:: text

   Keep-out (841.60 270.83) (1061.60 490.83) in build/flow/final.odb
   Checked 158862 cells, 57577 routed nets with 691142 wire shapes, and 46795 supply shapes
   Metal5 inside the square: 2276.7 um2 of 48400 um2, from 60 nets (4 clock, 56 signal)
   check_keepout: FAIL, 89 objects inside the keep-out

All 89 findings are Metal5 wire shapes. There is no cell, no Metal1 to Metal4 shape and no
supply shape in the square. ``make check-keepout-fault`` moves one cell to the square's
centre, as before, and adds a 40 um Metal5 wire there on a net of its own. The check must
list both:

.. code-block:: text

   cell FILLER_100_1197 (sg13g2_fill_2)
   Metal5 wire of net keepout_fault_metal5
   keep-out check failed on the cell and the Metal5 wire in the square, as it must

The fault copy reads 2,284.7 um² from 61 nets, 8 um² (40 x 0.2 um) more.

Summary
=======

.. list-table:: Release 1.0 rebuild (33383cc)
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``make check-gds-outline``
     - FAIL, 17 layers past the outline, worst TopMetal1 0.63 um and NWell 0.39 um
     - 3 s
   * - ``make check-kit-drc-abutment``
     - FAIL, 8,794 markers at four of the six seams, none elsewhere
     - 14 min 49 s
   * - ``make check-keepout``
     - FAIL, 2,276.7 um² of Metal5 from 60 nets in the square
     - 16 s
   * - ``make check-gds-outline-fault``
     - fails as it must on the shape 1 um past the east edge
     - 12 s
   * - ``make check-keepout-fault``
     - fails as it must on the cell and the Metal5 wire
     - 19 s

Not run
=======

None of the checks has run on the release 1.1 database yet, so none has been seen to pass.
The abutment check has no fault target of its own, since release 1.0 is its bad input. The
kit's implant and via tables were not run at the seams, so the implants past the outline on
release 1.0 (pSD up to 0.18 um) are covered by the outline check alone.
