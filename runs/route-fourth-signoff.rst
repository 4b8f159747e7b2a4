=========================================
Fourth route: clean rebuild and sign-off
=========================================

The design was rebuilt from a clean checkout into an empty build folder with the
fixes that the review of the third route asked for, taken to GDS and judged by
``make signoff``. The sign-off run on it (the sixth in all) found one pin 1.7 fF over
its capacitance limit and the mutant bar still open. A last ECO stage tried for the
pin was dropped before its first full run, and the decap fill was judged on this
database by the checks that it can change.

What changed since the third route
==================================

* Pins (commit 22faea5): the pin stage places every pin from the committed pin table
  ``flow/pin_table.csv``, by interface and in bit order, spread evenly over the same
  edge spans as before (8.40 um apart on the west edge, 3.36 um on the east, 31.68 um
  on the south).
* Shift mode: ``scan_en`` is no longer held by case analysis but timed as a port under
  the 40% budget, against ``clk_rx`` and ``hclk``.
* Slews: electrical repair at placement and at global route holds data slews to half
  the kit's 2.5 ns limit (``-slew_margin 50``), where the third route left slews up to
  1.43 ns on its worst path.
* Clock balance: the SRAM clock pins count with the registers, and below each balance
  item every branch more than 0.1 ns earlier than the item's latest gets buffers in
  front of it (17 buffers in this route).
* Scan chains (commit 172374a): the clk_rx family's flip-flops are stitched clock by
  clock (1,326 behind the root gate, 3,052 behind the d2 gate, 2,152 behind the d4
  gate), so a chain crosses between trees at most once. The chain lengths are as
  before (933 x 6, 932 and 599).
* Eco stage: setup is repaired to a margin of 0.1 ns in each round, and a second round
  follows when the first leaves a slew or capacitance miss or less than 0.05 ns of
  setup slack.
* Hold: the eco_hold stage keeps slow setup guarded (nets on paths under 0.3 ns of
  slow setup slack are left alone), and a new stage, ``hold_shift``, repairs hold in
  shift mode at the fast corner with the same guard. The delay cells behind the sample
  inputs and ``rst_rx_n`` stay, with their reasons in ``route-second-signoff.rst`` and
  ``route-third-signoff.rst``.
* Stamps: every stage's stamp covers the SDC's sourced helper, the pin stage's covers
  the pin table, the hold stages' cover the ECO procedures, and synthesis covers the
  functional SDC. The eco stage's stamp has covered the ECO procedures only since
  commit 701fd95.

How it was run
==============

A clone of commit 22faea5 with an empty ``build/`` ran ``make flow-groute``. It was
stopped in the clock balance stage and restarted from the chains stage on commit
172374a, whose only change to a stage's inputs was ``chains.tcl``; every earlier stage
kept its stamp. ``make signoff`` then ran on from global route at commit ec1b458, and
was stopped once more at its sign-off line to add ``--record`` (commit f0a0687; no
stage input changed), so the sixth run was started by a second
``make signoff`` on the same database.

The decap fill (below) was judged on a copy of this build folder in a clone of commit
977b572, whose only changed stage input is the final stage's fill. The eco stamp now
also lists ``eco_procs.tcl``, whose content the eco stage had run with, so that stamp
was written anew and the eco, eco_hold and hold_shift databases marked newer than it
by hand; ``make flow-final`` then rebuilt only the final stage and the GDS.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement and repair
     - 69 SRAM read-data buffers, 1,498 buffers from electrical repair, worst setup
       +0.729 ns (ideal clocks)
   * - clock trees, balance and repair
     - 1,110 own buffers, 314 balance buffers in 46 items and 17 below them; 504 hold
       buffers (2,133 in the third route); setup +0.099 ns, hold +0.045 ns
       (placement parasitics)
   * - global route and repair
     - overflow 0, Metal2 at 55%, Metal3 at 46%; 654 SRAM antenna diodes; 69 hold
       buffers; worst pair +0.018 ns (``clk_rx`` to itself), hold +0.035 ns
   * - detailed route, antennas
     - 0 violations, 0 antenna nets
   * - eco, round 1
     - extracted before: setup -0.524 ns (slow), hold -0.265 ns (fast); after 23 cells
       and 46 nets routed again: setup +0.267 ns, hold -0.028 ns at fast, 9 slew and
       capacitance misses left
   * - eco, round 2
     - 9 long nets: 3 buffers resized to ``sg13g2_buf_4``, 6 added; setup +0.238 ns
       on our extraction with both corners loaded
   * - eco_hold
     - 26 input delay cells, 18 hold buffers, hold +0.050 ns at fast; the slow setup
       guard found no path under 0.3 ns
   * - hold_shift
     - 4 endpoints under the margin in shift mode (worst -0.028 ns at fast), one hold
       buffer
   * - fill, GDS
     - 97,071 fill cells

Hold buffers
============

``make flow-hold-report`` lists the hold buffers of the final database by the stage
that added them, the clock pair of the worst hold path through each, and the kind of
pin that the path ends on. Functional mode, this route against the third:

.. list-table::
   :header-rows: 1

   * - Class
     - Third route
     - Fourth route
   * - all, functional mode
     - 2,385
     - 1,640
   * - scan inputs (SCD, SCE), every clock pair
     - 902
     - 106
   * - SRAM inputs, ``clk_rx`` and ``clk_rx_d2``
     - 709
     - 797
   * - data, ``clk_rx`` to ``clk_rx_d2``
     - 315
     - 305
   * - data, ``clk_rx_d2`` to ``clk_rx_d4``
     - 293
     - 304
   * - data, ``clk_rx_d4`` to ``clk_rx_d2``
     - 26
     - 39
   * - data within one clock, and the rest
     - 140
     - 89

The third route's chains, stitched by location across all three trees, crossed
between them often, and in functional mode each such hop is a hold check between two
trees. The third route's figures come from the same report run on its final
database. Stitched clock by clock, the scan class fell from 902 to 106
buffers. Shift mode needed one buffer (``hold_shift``, an SRAM input).

What is left has two causes. The SRAM inputs need 0.85 to 1 ns of hold at the slow
corner and their drivers sit close, so most SRAM address and data pins take one or
two buffers; that is the macro's own requirement. The data crossings between the
trees take about 650 buffers, because the crossing registers of two trees arrive up
to 0.38 ns apart (the clock check's crossing figures) and many crossing paths are a
single register-to-register wire. Bringing the two trees' arrivals together at the
crossing registers, by useful skew at those leaves, is the next fix at the cause; it
was not tried here.

The sixth run
=============

``make signoff`` ran ``signoff run signoff/brx.toml -j 8 --record`` on the clean
rebuild (commit 373437e) and then the project's own checks. It gave SIGNOFF FAIL on
one pin, with the mutant bar open as before:

.. code-block:: text

   passed      lock, design, size, structure, bench, equiv, crossings, placement, parasitics,
               slack (42 of 42), corners, coverage (99.1% lines, 98.8% branches), antenna, grid,
               macros, constrained, clocks, exceptions, sdc, power (37.48 mW), routing,
               ir (0.21%), lvs, gatesim, rtl, drc (no marker), goals
   failed      electrical: capacitance/func/slow_1p08V_125C: 1 pins over; worst
               u_replay.capture_word[116]$_DFFE_PN0P_/Q 301.7 fF (at most 300), the same in shift
   open        mutants: 25 of 30 (at least 26), control 15 of 20
   figures     58,022 placed cells, 976,935 um2, utilisation 63.6%, wire length 2.40 m,
               setup +0.506 ns, hold +0.009 ns

Setup and hold pass in both modes at every corner. The worst setup path is again the
replay capture into ``rep_i`` at slow, now +0.506 ns
(``excerpts/route-fourth-signoff-setup.txt``), and the worst hold path an input of the
preamble buffer at fast, +0.009 ns (``excerpts/route-fourth-signoff-hold.txt``). The
worst path of every clock pair in both modes, on the run's own parasitics, is in
``excerpts/route-fourth-signoff-pairs.txt``.

The capacitance miss is a net that the eco stage's second round routed again after its
own extraction: our final extraction of the eco stage shows it at 300 fF, and no later
stage looks at it.

A last ECO stage, ``eco_drive``, was written for it (commit 701fd95) and run on a copy
of this database: on a fresh extraction it gave every net within 3% of a slew or
capacitance limit an ``sg13g2_buf_4``, beside the driver, or in place of a smaller
buffer. Its first pass found 54 such nets, added 37 buffers and resized 17, and its
second pass found 43, most of them the outputs of its own new buffers. Many of the
first pass's drivers were ``sg13g2_buf_8`` and ``sg13g2_buf_16`` of the reset and
enable fan-out trees, behind which a ``sg13g2_buf_4`` only weakens the net. One pass of
incremental routing took about 45 minutes. The run was stopped in its second pass and
the stage dropped (commit 977b572). The next fix sizes the driver up, or splits the
wire where the wire itself makes the slew, and runs as a third round of the eco
stage on its own extraction.

Own checks on this database: the keep-out check, the routed floorplan check (pins by
side, routing layers, no signal wire above Metal5, Metal1 only for pin access), the
scan shift simulation through all eight chains and the four-state simulation pass.
The clock check failed as run inside ``make signoff``: the scan inputs reach the first
flip-flop of two chains on ``clk_rx_d4`` with their budget against ``clk_rx``, so that
crossing has input ports but no launching register, and the check counted it as not
measured. With that case shown instead (commit 57726f1) it passes, and its fault
target fails on all three faults (``excerpts/route-fourth-signoff-clocks.txt``):

.. code-block:: text

   clock       pins SRAM earliest   latest   skew limit        insertion limit
   clk_rx      1344   16    1.962    2.338  0.376  0.60 met        2.338  2.70 met
   clk_rx_d2   3054    2    1.972    2.447  0.475  0.60 met        2.447  3.00 met
   clk_rx_d4   2152    0    2.059    2.249  0.190  0.60 met        2.249  3.00 met
   hclk         599    0    1.068    1.222  0.154  0.60 met
   clk_rx > clk_rx_d2     data   207 launch, 213 capture   skew 0.374  met
   clk_rx_d2 > clk_rx     data   116 launch,  98 capture   skew 0.364  met
   clk_rx_d2 > clk_rx_d4  data   210 launch, 210 capture   skew 0.378  met
   clk_rx_d4 > clk_rx_d2  data    34 launch,  59 capture   skew 0.216  met

The hand-off views (``make handoff``) were written from this database and read back
against each other: 211 ports agree in the netlists, the abstract, the three timing
models, the pin table and the pin order, and both stand-alone SDCs read onto the
netlist without an unmatched object.

.. list-table:: Against the third route
   :header-rows: 1

   * - Figure
     - Third route, fifth run
     - Fourth route, sixth run
   * - worst setup (func, slow)
     - +0.023 ns
     - +0.506 ns
   * - worst hold (fast)
     - +0.030 ns
     - +0.009 ns
   * - hold buffers
     - 2,385
     - 1,641
   * - slew and capacitance misses
     - none
     - 1 pin, 1.7 fF over
   * - DRC markers
     - none
     - none
   * - power, IR drop
     - 37.42 mW, 0.19%
     - 37.48 mW, 0.21%
   * - cells, area, utilisation
     - 58,674, 987,358 um2, 63.9%
     - 58,022, 976,935 um2, 63.6%
   * - clock skew, worst crossing (own check)
     - 0.389 ns, 0.529 ns (one path per endpoint)
     - 0.475 ns, 0.378 ns (every launching and capturing register)

Decap fill on this database
===========================

The final stage now places decap cells in every gap that they fit, and plain fill in
the rest (the record "Decap cells as fill"). On a copy of the sixth run's database it
placed:

.. code-block:: text

   master              count     area_um2
   sg13g2_decap_8      57659     732315.4
   sg13g2_decap_4      12149      88172.6
   sg13g2_fill_2       14891      54036.5
   sg13g2_fill_1       15520      28159.5

That is 820,488 um2 of decap cells, 28% of the core, about 2.2 nF by the estimate in
that record. Dynamic IR drop, which the decaps are for, is not analysed; only the
static drop is checked.

``signoff run signoff/brx.toml -j 8 --only`` with the checks that fill can change, and
the timing and electrical checks, ran on it (``--out build/signoff/decap``, commit
977b572). It ends in SIGNOFF FAIL only through the goals check's error:

.. code-block:: text

   passed      placement, size, structure, antenna, crossings, parasitics, grid, corners,
               slack (42 of 42), macros, exceptions, constrained, clocks, sdc, power, lvs,
               ir, routing
   open        electrical: the same pin as the sixth run, 301.7 fF (on the pending list)
               drc (862 rules, no marker, 3,395 s)
   error       goals: the latency and throughput goals read the bench's figures, and the
               bench was not in this run; the die area goal passed

The static IR drop on ``VDD`` rose from 0.21% (2.21 mV) to 0.31% (3.33 mV) with the
decaps, at the same 37.5 mW; ``VSS`` went from 0.11% to 0.12%. Why ``VDD`` rose was not
looked into. Both stay far under the 3% limit.

The keep-out check and the routed floorplan check pass on it. The sign-off's mutant,
bench, coverage, equivalence, ``rtl`` and gate-level checks were not run on it, since
the fill changes no logic.
