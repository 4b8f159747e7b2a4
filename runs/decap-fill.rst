===================
Decap cells as fill
===================

Up to now the final stage filled every gap with plain fill cells, because decap
cells were taken to break Metal1 spacing (M1.b, 0.18 um space or notch, SG13G2 layout
rules section 5.16) beside some cells. The sign-off command's notes on its DRC check
give that warning for IHP. We placed the kit's decap cells in the fill of the third
route's eco_hold database (the one judged in ``route-third-signoff.rst``), streamed it
as ``flow/flow.mk`` does and ran the kit's Metal1 rules on the whole block. No rule
was broken, and no neighbour that could break one was found, so the final stage now
places decaps wherever they fit.

Geometry
========

Away from the rails, ``sg13g2_decap_4`` keeps its Metal1 0.130 um inside its left
and right edges, and ``sg13g2_decap_8`` 0.175 um on the left and 0.155 um on the
right. Every kit cell keeps at least 0.105 um, and only ``sg13g2_and2_1`` and
``sg13g2_and2_2`` come closer than 0.130 um, with their A pin 0.105 um inside the left
edge. The closest pair is therefore a ``sg13g2_decap_4`` with one of these on its
right, or a mirrored one on its left: the decap's VSS strap and the A pin face each
other at 0.235 um over 0.53 um of height. Every other pairing is at 0.255 um or more.
We measured this on the kit's cell layouts for both decaps against all 84 cells, on
both sides and in both orientations. The kit's own abutment layout, which places
every cell against every other in both orientations, has no Metal1 marker either.

Routed Metal1 cannot reach a decap here, because signals route on Metal2 to Metal5.
The only routed Metal1 shapes are the Via1 landing pads inside cell pins (185,570)
and the grid's rails and via stacks, which merge with the decaps' own rails on the
same net. No landing pad comes within 0.4 um of a decap's Metal1. If
Metal1 routing were ever allowed, the decaps would have to go in before detailed
routing, since the router treats an empty site as free.

In the streamed block the closest approach between a decap's Metal1 and any other
Metal1 is that same 0.235 um, at 50 places (``sg13g2_decap_4`` beside
``sg13g2_and2_1``). In all, 3,670 pairs of edges face each other at less than 0.3 um.

Placement
=========

``filler_placement`` fills each gap greedily from the widest master down. The decap
cells are 7 and 4 sites wide, so a call with the decaps alone stops at the first gap
that they cannot fill exactly:

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 356 sites (170.88x3.78 um) at (705.12, 0.00) um between ? and _149815_

A second call for plain fill in the same session does not see the first call's cells
and places over them (``check_placement`` then fails with DPL-0033, for example
``FILLER_9_3913 (sg13g2_decap_8) overlaps FILLER_9_3912 (sg13g2_fill_8)``). The stage
therefore makes one call with ``sg13g2_decap_8``, ``sg13g2_decap_4``, ``sg13g2_fill_2``
and ``sg13g2_fill_1``, which leaves at most three sites of plain fill in a gap. It
writes the count and area by master to ``build/flow/reports/fill.rpt``.

Runs
====

Both GDS files were made by ``make -o build/flow/eco_hold.odb build/flow/final.gds``
from a copy of the same eco_hold database, before and after the change of
``flow/scripts/final.tcl``. The Metal1 rules (M1.a, M1.b, M1.e, M1.f, M1.g, M1.i) ran
in the kit's default deep mode with three threads:

.. code-block:: text

   python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=final.gds --topcell=brx \
       --table=metal1 --mp=1 --density_thr=3 --run_dir=...

.. list-table::
   :header-rows: 1

   * - Layout
     - Fill cells
     - Metal1 markers
     - Run time
   * - plain fill (before)
     - 96,457 plain
     - 0
     - 4 min 33 s
   * - decaps first (after)
     - 56,814 ``sg13g2_decap_8``, 12,049 ``sg13g2_decap_4``, 30,804 plain
     - 0
     - 6 min 36 s
   * - after, with one ``sg13g2_decap_4`` moved 0.1 um towards its ``sg13g2_and2_1``
       (a 42 x 44 um window)
     - as after
     - 2 M1.b at 0.155 um (and 16 M1.a where the window cuts shapes)
     - 5 s

The last row shows that the run does report M1.b on this layout once a decap stands
too close. The same window without the move gives the 16 M1.a and no M1.b.

Decap area and capacitance
==========================

.. list-table::
   :header-rows: 1

   * - Master
     - Count
     - Area (um2)
     - Capacitance each (fF)
   * - ``sg13g2_decap_8``
     - 56,814
     - 721,583
     - 35.5
   * - ``sg13g2_decap_4``
     - 12,049
     - 87,447
     - 17.9
   * - total
     - 68,863
     - 809,030
     - 2.23 nF

The decaps take 91% of the fill area and 28% of the core. The Liberty gives their
area and leakage but no capacitance. The capacitance above is our estimate from the
kit's SPICE netlist of each cell and its typical MOS models in ngspice
(``.lib cornerMOSlv.lib mos_tt``, ``ac lin 1 136e6 136e6``), as the small-signal
capacitance between VDD and VSS at 136 MHz, 1.2 V and 27 C. At the slow
corner (1.08 V, 125 C) it is 2.12 nF. The added leakage from the Liberty is 12.4 uW
at slow, 49.7 uW at typical and 185 uW at fast, against 37.4 mW of total power.

The kit's whole deck
====================

The whole deck takes well over an hour on this block, so we ran it on the decap
layout in parts of under 25 minutes, with three threads each. The main rules ran as three groups
of tables (front end, back end, and the forbidden layer, grid, angle and pin tables),
then the density rules. The extra rules (``sg13g2_maximal``) do not split by table, so
they ran on three windows of 200 x 200 um (a dense logic area, the area with the most
decaps, and the lower edge of a replay bank) and on the kit's abutment layout.

.. list-table::
   :header-rows: 1

   * - Part
     - Markers
     - Run time
   * - main rules, front end (14 tables)
     - 8 NW.b, at the shared edge of stacked replay banks
     - 15 min 3 s
   * - main rules, back end (19 tables)
     - 2,068 M2.b, at the same edges
     - 10 min 4 s
   * - main rules, forbidden layers, grid, angles, pins
     - 0
     - 23 min 32 s
   * - density
     - the minimum densities of Metal2 to TopMetal2, which have no metal fill
     - 14 min 19 s
   * - extra rules, three windows
     - none away from the cut lines (913 to 1,292 each where the cut clips shapes)
     - 5 min 0 s, 3 min 29 s, 6 min 56 s
   * - main rules, kit abutment layout
     - 0
     - 9 min 22 s
   * - extra rules, kit abutment layout
     - 0 in the 231 rules that reported before the limit stopped it (the metal slit,
       digital NWell and LBE rules did not finish)
     - stopped at 25 min

The NW.b and M2.b markers have nothing to do with the fill. Both shapes of each one
belong to the SRAM layouts, where a bank and the mirrored bank above it meet at
y = 1189.4 um in each column (x = 50 and 1150.37 um). Each layout keeps its Metal2
30 nm and its NWell 5 nm inside its edge, so the abutting banks leave 60 nm of Metal2
and 10 nm of NWell space. The NWell and Metal2 tables on the plain fill layout give
the same 8 and 2,068 markers (7 min 28 s). The sign-off command treats the kit's
macros as black boxes, and its DRC check of the fifth run, with the same banks, had
no marker. The bank placement is outside this change and needs its own fix.

The decaps lift the global Metal1 density above its 35% minimum (M1.j), which the
plain fill layout misses (density rules on it, 11 min 1 s). Activ and GatPoly move
further inside their limits:

.. list-table::
   :header-rows: 1

   * - Global density
     - Limits
     - Plain fill
     - Decaps first
   * - Activ
     - 35 to 55%
     - 35.52%
     - 39.32%
   * - GatPoly
     - at least 15%
     - 21.69%
     - 22.86%
   * - Metal1
     - 35 to 60%
     - 28.93% (M1.j)
     - 38.42%

Not run
=======

* The extra rules on the whole block, which would take well over 25 minutes. A start
  on it was stopped after 3 minutes.
* The Metal1 rules in tiling mode (``-rd run_mode=tiling``, two threads) were stopped
  by the 25 minute limit while still in M1.b.
* A whole ``signoff run`` was not run on the decap database, so its DRC, power and IR
  drop checks have not seen the decaps yet. Its LVS check alone did
  (``signoff run signoff/brx.toml --only lvs``, with the third route's synthesised
  netlist beside the decap database and GDS): 10 of 10 items passed in 693 s.
