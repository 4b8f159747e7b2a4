==========================================
Fifth route: clean rebuild and sign-off
==========================================

The design was rebuilt from a clean checkout into an empty build folder with the
fixes for the sixth run's capacitance miss and for the kit deck's markers between
abutting banks, taken to GDS and judged by ``make signoff`` (the seventh full sign-off
run).

What changed since the fourth route
===================================

* Eco stage (commits 2d0d616 and 692e93d): after each round's extraction, every pin
  above 90% of its slew or capacitance limit at either corner is listed (from
  ``report_check_types`` over every checked pin). A second, full round follows when
  the first leaves such a pin or less than 0.05 ns of setup slack; electrical rounds
  (no setup or hold repair) follow while such pins remain, up to the fourth round. Each
  listed net's driver takes the next drive strength of its own cell (a buffer or
  inverter at least the fourth size); a cell without a stronger size gets an
  ``sg13g2_buf_8`` beside it, and the strongest buffers are left and reported. The
  sixth run's failing pin read 301.7 fF at sign-off against 300.0 fF on our own
  extraction, so the rounds aim at 90%.
* Bank rows 2 and 3 of each column stand 2 um apart (``macros.tcl``), above the kit's
  NWell spacing between different nets (NW.b1, 1.8 um); the floorplan check holds the
  positions and a new SRAM spacing figure.
* A new own check, ``make check-kit-drc``, runs the kit's NWell and Metal tables on the
  final GDS inside ``make signoff``.
* The chains stage's comment and the specification no longer give a count of the third
  route's tree crossings, which was never measured.

How it was run
==============

A clone of commit 2d0d616 with an empty ``build/`` ran ``make flow-final`` with six
threads. Its eco stage stopped in round 2 with EST-0104 (inconsistent parasitics state):
``replace_cell`` leaves the sized nets' parasitics marked invalid, and
``repair_design`` refuses that state. Commit 692e93d loads the parasitics again after
the drivers are sized (placement estimates, then the last extraction's SPEF over
them); the clone was pulled to it and ``make flow-final`` went on from the eco stage,
the only stage whose inputs had changed. The clone was then pulled to commit c429c42,
which adds the kit-deck check to ``make signoff`` and takes the capacitance row off
the pending list, and ran ``make signoff``; no stage was rebuilt, since no stage's
inputs differ between 692e93d and c429c42. ``make handoff``, ``make handoff-compare``,
``make flow-hold-report`` and ``make doc-picture`` ran beside the sign-off run on the
same database.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement and repair
     - 70 SRAM read-data buffers, 1,501 buffers from electrical repair, worst setup
       +0.578 ns (ideal clocks)
   * - clock trees, balance and repair
     - 1,103 own buffers, 304 balance buffers in 47 items and 24 below them; 1,384
       hold buffers (504 in the fourth route; the repair reported +1.2% of area in
       both, so this route's buffers are smaller on average; their masters were not
       counted); setup +0.080 ns, hold +0.048 ns (placement parasitics)
   * - global route and repair
     - overflow 0, Metal2 at 55%, Metal3 at 46%; 654 SRAM antenna diodes, 88 diodes
       from antenna repair; 243 hold buffers (69 in the fourth route); worst pair -0.008 ns (``clk_rx`` to ``clk_rx_d2``, within its 5% target),
       hold +0.028 ns
   * - detailed route, antennas
     - 0 violations, 0 antenna nets
   * - eco, round 1
     - extracted before: setup +0.101 ns (slow), hold -0.246 ns (fast); after 27
       cells and 67 nets routed again: setup +0.100 ns, hold -0.014 ns at fast; 20
       pins above 90% of a limit (7 of them over it, up to 359 fF against 300)
   * - eco, round 2 (full)
     - the 16 nets' drivers sized up (9 ``sg13g2_sdfrbpq_1`` to ``_2``, 6
       ``sg13g2_buf_1`` to ``_4``, one ``sg13g2_inv_1`` to ``_4``), one buffer from
       repair, 66 nets routed again; no pin above 90% of a limit, setup +0.100 ns,
       so no electrical round followed
   * - eco_hold
     - 26 input delay cells, 5 hold buffers; the slow setup guard left 18 nets alone
   * - hold_shift
     - 2 endpoints under the repair margin in shift mode at fast; worst hold on our
       extraction +0.048 ns before and +0.051 ns after, with no hold buffer added
   * - fill, GDS
     - 58,018 ``sg13g2_decap_8`` and 12,089 ``sg13g2_decap_4`` (824,612 um2), 30,691
       plain fill cells

Hold buffers
============

``make flow-hold-report`` on the final database, functional mode, against the fourth
route:

.. list-table::
   :header-rows: 1

   * - Class
     - Fourth route
     - Fifth route
   * - all, functional mode
     - 1,640
     - 1,672
   * - scan inputs (SCD, SCE), every clock pair
     - 106
     - 123
   * - SRAM inputs, ``clk_rx`` and ``clk_rx_d2``
     - 797
     - 759
   * - data, ``clk_rx`` to ``clk_rx_d2``
     - 305
     - 314
   * - data, ``clk_rx_d2`` to ``clk_rx_d4``
     - 304
     - 315
   * - data, ``clk_rx_d4`` to ``clk_rx_d2``
     - 39
     - 35
   * - data within one clock, and the rest
     - 89
     - 126

Shift mode needed none. The classes and their causes are as in the fourth route; no
change in this route aimed at them, and useful skew at the crossing leaves is still
untried.

The seventh run
===============

``make signoff`` ran ``signoff run signoff/brx.toml -j 8 --record`` on the clean
rebuild (commit c429c42) and then the project's own checks. The sign-off tool gave
SIGNOFF OPEN, with the mutant bar alone open and on the pending list:

.. code-block:: text

   passed      lock, design, size, structure, placement, antenna, equiv, bench, crossings, grid,
               parasitics, electrical (19 of 19), corners, slack (42 of 42), coverage (99.1% lines,
               98.8% branches), macros, constrained, clocks, exceptions, sdc, power (37.29 mW), lvs,
               routing, gatesim, ir (0.54%), rtl, drc (862 rules, no marker, 3,869 s), goals
   open        mutants: 25 of 30 (at least 26), control 15 of 20
   figures     58,055 placed cells, 977,160 um2, utilisation 63.6%, wire length 2.42 m,
               setup +0.231 ns, hold +0.048 ns
   verdict     SIGNOFF OPEN brx (not signed off): 28 passed; open: mutants

Setup and hold pass in both modes at every corner. The worst setup path is now a
recovery check, from the rx reset synchroniser ``u_clkgen.u_reset_sync.q`` to
``u_replay.read_pending[4]`` at slow, +0.231 ns (``excerpts/route-fifth-signoff-setup.txt``);
the worst data path is +0.393 ns (``clk_rx`` to ``clk_rx_d2``, ``u_in.window_open`` to the
sequencer's watchdog). The sixth run's worst, +0.506 ns, was a data path; its reset
recovery paths had more margin. The worst hold path is an SRAM address input,
``u_replay.write_row[3]`` to bank 7's ``A_ADDR[3]`` at fast, +0.048 ns
(``excerpts/route-fifth-signoff-hold.txt``), where the sixth run had +0.009 ns. The worst
path of every clock pair in both modes, on the run's own parasitics, is in
``excerpts/route-fifth-signoff-pairs.txt``.

No pin is over a slew, capacitance or fanout limit. The worst slew is an SRAM write
enable at 0.43 of 0.60 ns, and the worst capacitance an SRAM read-data pin at 38.9 of
64 fF; the eco stage had left no pin above 90% of its limit on its own extraction.

The static IR drop on ``VDD`` is 0.54% (5.83 mV), against 0.21% in the sixth run with
plain fill and 0.31% with decaps on that run's database; ``VSS`` is 0.13%. The worst
``VDD`` point is a clock balance buffer at (758.4, 1,183.6) um, in the central gap beside
the north end of bank 2, close to where the worst points of both earlier figures lay.
Why the drop rose was not analysed; it stays far under the 3% limit.

Own checks, as ``make signoff`` ran them on this database: the clock check, the
keep-out check, the routed floorplan check (bank positions with the 2 um gap, SRAM
spacing 2.00 um, pins by side, routing layers, no signal wire above Metal5), the scan
shift simulation, the four-state simulation and the new kit-deck check all pass, and
``make signoff`` exited 0. The kit's NWell and Metal tables found no marker on the
whole GDS, where the sixth run's GDS gave 8 NW.b and 2,068 M2.b (8 min 18 s on that
GDS, run by hand before the check existed). The ``make check-kit-drc-fault`` target
fails on two abutting SRAMs (21 M2.b, 4 NW.b) and passes them 2 um apart.

``make signoff`` at c429c42 ran the scan shift simulation on the placed database, the
target's default, which the ECO stages' changes do not reach. Run afterwards on the
final database (``make check-scan CHECKS_SCAN_DB=build/flow/final.odb``, 1 min), it
passed on all eight chains (933 x 6, 932 and 599 flip-flops); commit 5318521 makes
``make signoff`` run it on the final database. The clock check
(``excerpts/route-fifth-signoff-clocks.txt``):

.. code-block:: text

   clock       pins SRAM earliest   latest   skew limit        insertion limit
   clk_rx      1344   16    1.823    2.355  0.533  0.60 met        2.355  2.70 met
   clk_rx_d2   3054    2    1.899    2.230  0.331  0.60 met        2.230  3.00 met
   clk_rx_d4   2152    0    1.946    2.261  0.315  0.60 met        2.261  3.00 met
   hclk         599    0    1.072    1.209  0.137  0.60 met
   clk_rx > clk_rx_d2     data   207 launch, 212 capture   skew 0.380  met
   clk_rx_d2 > clk_rx     data   116 launch,  98 capture   skew 0.345  met
   clk_rx_d2 > clk_rx_d4  data   210 launch, 210 capture   skew 0.267  met
   clk_rx_d4 > clk_rx_d2  data    34 launch,  59 capture   skew 0.080  met

Skew within ``clk_rx`` rose from 0.376 to 0.533 ns, between a replay capture register
(1.823 ns) and ``u_replay.next_select[1]`` (2.355 ns), and stays within its 0.6 ns limit;
the other trees and the crossings came closer together.

The hand-off views were written from this database with ``make handoff`` and read back
(211 ports agree), and compared with flat timing (record "Hand-off views against flat
timing").

.. list-table:: Against the fourth route
   :header-rows: 1

   * - Figure
     - Fourth route, sixth run
     - Fifth route, seventh run
   * - verdict
     - SIGNOFF FAIL (capacitance), mutants open
     - SIGNOFF OPEN, mutants open
   * - worst setup (func, slow)
     - +0.506 ns
     - +0.231 ns (recovery); +0.393 ns on data
   * - worst hold (fast)
     - +0.009 ns
     - +0.048 ns
   * - hold buffers
     - 1,641
     - 1,672
   * - slew and capacitance misses
     - 1 pin, 1.7 fF over
     - none
   * - DRC markers (sign-off), kit NWell and Metal tables
     - none; 8 NW.b and 2,068 M2.b
     - none; none
   * - power, IR drop (VDD)
     - 37.48 mW, 0.21% (plain fill)
     - 37.29 mW, 0.54% (decaps)
   * - cells, area, utilisation
     - 58,022, 976,935 um2, 63.6%
     - 58,055, 977,160 um2, 63.6%
   * - clock skew, worst crossing (own check)
     - 0.475 ns (clk_rx_d2), 0.378 ns
     - 0.533 ns (clk_rx), 0.380 ns

Pictures
========

``make doc-picture`` drew ``doc/images/placed.png`` and ``doc/images/final.png`` from
this database.
