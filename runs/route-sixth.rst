==========================================
Sixth route: the release 1.1 changes
==========================================

This is the first build of the release 1.1 changes, a development run made while they
landed, not the release run. It decided four things: that the inset core, the Metal5
keep-out and the spare groups route clean, that hold repaired one corner per session
needs far fewer buffers than release 1.0's mixed-corner repair, that the new clock
rebalance stage brings ``clk_rx`` skew with OCV under 0.6 ns on this placement, and
what the sign-off makes of the spare cells. It found one fault of our own, the spare
flip-flops' scan enable fanout, which is fixed in the flow but not yet rebuilt.

What was run
============

Two build folders at six threads. Build A ran the flow of commit 39a28f8 (inset core,
Metal5 keep-out, spare groups, one-corner hold repair, SPEF digests) from an empty
folder to GDS; every stage stamp of A equals that commit's inputs. Build B took A's
stage databases up to ``antennas.odb`` and went on with the flow of commit 26ace99,
which adds the ``clock_rebalance`` stage between ``antennas`` and ``eco``. The stages up
to ``antennas`` have the same inputs in both commits, so ``make`` found them up to date.

.. list-table::
   :header-rows: 1

   * - Build
     - Command
     - Commit
     - Time
     - Result
   * - A
     - ``make flow-final``, in several calls from an empty folder
     - 39a28f8
     - 2 h 49 min of stages to ``final.odb``, then 15 min of stream-out
     - ``final.odb``, ``final.gds``
   * - A
     - ``signoff run signoff/brx.toml -j 8``
     - 80d5503
     - about 56 min (DRC 3,306 s)
     - SIGNOFF FAIL: 27 passed, failed ``electrical`` and ``record``, open ``mutants``
   * - A
     - own checks on the final database: outline, keep-out, routed floorplan, hold report
     - 80d5503
     - minutes each
     - pass; hold buffers below
   * - B
     - ``make flow-final``
     - 26ace99
     - 1 h 48 min from ``clock_rebalance`` to ``final.gds``
     - ``final.odb``, ``final.gds``
   * - B
     - ``make check-clocks``, the outline, keep-out and routed floorplan checks, and
       ``signoff run --only parasitics,corners,slack,clocks,electrical,antenna,placement``
     - 26ace99
     - minutes each, 5 min for the sign-off checks
     - own checks pass; sign-off: six checks pass, ``electrical`` fails as in A

Floorplan, spares and placement
===============================

The floorplan stage reports a core inset of 2.88 um west and east and 3.78 um north and
south, and 54.39% utilisation. The first placement put a TopVia1 on the rail just above
the keep-out 65 nm into the square on Metal5, so the keep-out's placement blockage now
grows by the 0.63 um reach of a rail's via stack before it is snapped to rows. The
spares stage placed 47 groups (19 on ``clk_rx``, 15 on ``clk_rx_d2``, 11 on
``clk_rx_d4``, 2 on ``hclk``), 752 spare cells and 188 ties, 1.72% of the 43,683 logic
cells. Its first version named each tie cell's net after the cell, which Verilator
refused in the scan shift simulation, so the nets now end in ``_out``.

.. list-table::
   :header-rows: 1

   * - Placed database
     - Release 1.0 rebuild
     - Build A
   * - standard cells
     - 53,951
     - 54,888
   * - cell area
     - 879,144 um²
     - 893,004 um²
   * - utilisation with the SRAMs
     - 60.2%
     - 61.2%
   * - scan chains (flip-flops)
     - 933 to 599
     - 957 to 603, 7,223 in all, every chain shifts

Hold one corner per session
===========================

With the slow corner alone, the setup repair after the clock trees found nothing to do
(worst +0.678 ns), where release 1.0's session with both corners read +0.080 ns. The
hold repair at the fast corner alone then found 626 endpoints and inserted 887 buffers,
against 911 and 1,384 in release 1.0. Global route (slow corner alone) had no overflow
and met every clock pair's target, worst +0.066 ns on ``clk_rx``. The eco_hold stage
found 101 endpoints at fast and added 97 buffers, and hold_shift found none. A session
at slow on the final database's extraction reads hold at +0.131 ns, so the fast repair
covers the SRAM inputs' larger need at slow as well.

``make flow-hold-report`` gives the buffers by class (runs/excerpts/route-sixth-hold-buffers.txt,
which also has release 1.0's):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Build A
     - Cause
   * - all, functional mode
     - 1,672 (27,303 um²)
     - 984 (16,068 um²)
     -
   * - SRAM inputs
     - 759
     - 731
     - the macro's own hold time, 0.34 to 0.40 ns at fast, 0.85 to 1.0 ns at slow
   * - data ``clk_rx`` to ``clk_rx_d2``
     - 314
     - 85
     - in release 1.0 mostly the mixed-corner latency of the divided clock
   * - data ``clk_rx_d2`` to ``clk_rx_d4``
     - 315
     - 23
     - the same
   * - data ``clk_rx_d4`` to ``clk_rx_d2``
     - 35
     - 0
     - the same, in the other direction
   * - data within ``clk_rx_d2`` and ``clk_rx``
     - 126
     - 30
     - short paths between leaves of one tree
   * - scan inputs
     - 123
     - 115
     - short chain links between neighbouring flip-flops
   * - estimated power (fast, default activity)
     - 1.03 mW
     - 0.69 mW
     - ranks the classes only

ECO stages
==========

Extracted, build A first read -1.332 ns of setup at slow. The net of
``u_replay.capture_loaded[0]`` came out at 0.244 pF, where release 1.0's was 0.030 pF:
one of its loads now stands in bank channel B, about 320 um south and 260 um east of its
driver in channel A,
and the route runs round the bank rows. The eco stage's first round repaired it (+0.117
ns), the second sized 19 drivers up, and the stage ended at +0.072 ns with no pin above
90% of a slew or capacitance limit. Every SPEF read matched its database's digest.

Sign-off of build A
===================

``signoff run`` on build A (runs/excerpts/route-sixth-signoff-a.txt) passed 27 checks:
setup and hold in both modes at every corner (worst setup +0.072 ns, worst hold +0.050 ns
at fast and +0.131 ns at slow), equivalence and the ``rtl`` check with the spare cells in
the netlist, structure, crossings, gate-level simulation, antennas, routing, DRC with no
marker, LVS, IR 0.28% (2.97 mV, against 0.54% in release 1.0) and power 37.69 mW. The
spare cells needed no entry in the configuration. Three items failed:

* ``electrical``, fanout in shift mode at every corner: 41 pins at 9 or 10 loads against
  8, all of the scan enable tree, since each spare flip-flop took the enable net of the
  register it follows (``fanout15207/X`` drives the enables of eight ``u_detect``
  registers and of ``spare_c1r0_flop_0`` and ``_1``). The enables are under case analysis
  in functional mode, so no later repair saw them. From commit 98a2642 the spares stage
  lifts the case analysis and repairs the enable tree, as detailed placement does; on a
  copy of A's ``detail_place.odb`` it inserted 41 buffers and left no fanout violation
  in shift mode. The pending list carries the item until a build confirms it.
* ``record``: setup slack 0.072 against 0.231 ns and excepted endpoints 16,649 against
  16,461 in ``runs/signoff.csv``, which holds release 1.0's run. The release run records
  its own.
* ``mutants`` stays open as in release 1.0.

Own checks on build A
=====================

.. code-block:: text

   check_gds_outline: PASS, every shape on 34 layers lies inside the die outline
   Metal5 inside the square: 0.0 um2 of 48400 um2, from 0 nets (none)
   check_keepout: PASS
   PASS signals up to Metal5       0 signal shapes above Metal5
   FLOORPLAN CHECK PASS

Clock rebalance, build B
========================

On B's ``antennas.odb`` (the same database as A's) the new clock check read ``clk_rx`` at
0.688 ns with OCV, over the target, with a spare flip-flop on a far ``u_replay`` leaf
against an early ``u_derot`` register. The rebalance stage found a nominal spread of
0.542 ns, weakened 24 buffers above the earliest registers (for example
``clkbuf_leaf_68_u_replay`` from ``sg13g2_buf_16`` to ``sg13g2_buf_4``), estimated
0.325 ns, and routed 31 clock nets again with no violation. Merging a late leaf into
a nearer one was not needed here.

The eco stage then read -0.109 ns of setup at slow on one endpoint, again behind the
long ``u_replay.capture_loaded[0]`` net (to ``u_replay.rep_i[4]``): the weakened buffers
delay some launching registers. Its second round repaired it, and the stage ended at
+0.094 ns. The eco_hold stage found 68 endpoints at fast and added 65 buffers, and
hold_shift found none. The sign-off's timing checks on B's final database:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   16 of 19 items passed
           fail fanout/shift/slow_1p08V_125C: 41 pins over; worst fanout15207/X 10 (at most 8)
   PASS  corners      12 of 12 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       22 of 22 items passed

Setup is met in both modes at every corner (worst +0.089 ns at slow) and hold at every
corner (worst +0.050 ns at fast, +0.131 ns at slow). ``make check-clocks`` on B's final
database (runs/excerpts/route-sixth-clocks-b.txt):

.. list-table::
   :header-rows: 1

   * - Slow, func, with OCV
     - Release 1.0
     - A at ``antennas``
     - B, final
   * - ``clk_rx`` skew
     - 0.674 ns, missed
     - 0.688 ns, missed
     - 0.479 ns
   * - ``clk_rx_d2`` skew
     - 0.470 ns
     - 0.503 ns
     - 0.416 ns
   * - ``clk_rx_d4`` skew
     - 0.458 ns
     - 0.382 ns
     - 0.386 ns
   * - ``hclk`` skew
     - 0.251 ns
     - 0.222 ns
     - 0.222 ns
   * - worst rx-family crossing
     - 0.553 ns
     - 0.563 ns
     - 0.472 ns
   * - insertion ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4``
     - 2.473 / 2.341 / 2.374 ns
     - 2.624 / 2.492 / 2.470 ns
     - 2.574 / 2.563 / 2.490 ns

Reported, not held: ``clk_rx`` 0.314 ns at fast, and 0.506 ns in shift mode, where the
whole rx family is one clock. The ``clk_rx`` insertion delay, 2.574 ns, leaves 0.126
ns to its 2.7 ns limit, since the rebalance stage holds early arrivals up to the latest
one rather than pulling the latest down.

On B's final database the outline check passed on 34 layers, the keep-out check found
no Metal5 in the square, the routed floorplan check passed, and the scan shift
simulation passed on all eight chains (955 to 603 flip-flops, as placed). B holds 952
hold buffers (15,546 um²), 32 fewer than A, all in the eco_hold stage's share.

``make handoff`` on B wrote and read back every view (211 ports in the netlists,
abstract, 12 models, pin table and pin order). The netlist with supplies agreed with
the database on 438,904 pins, 252,839 of them supply pins. The abstract is open on
Metal1 to Metal5 over the keep-out and on TopMetal1 but for six straps (``VSS`` at
848.1, 923.7 and 999.3 um, ``VDD`` at 885.9, 961.5 and 1,037.1 um), and the block's own
wires there measure 0 um² on every layer.
``make handoff-compare`` held the early and late models of every mode and corner to
flat timing, 726 figures in functional mode and 780 in shift mode at each of slow,
typical and fast, with the largest difference under 0.1 ps against the 1 ps tolerance,
and each stand-alone SDC's port slacks within 0.5 ps of the committed SDC's
(runs/excerpts/route-sixth-handoff-compare-b.txt).

The kit's NWell, Metal1, Metal2 to Metal5 and TopMetal1 tables with neighbours abutting
every edge (``make check-kit-drc-abutment``) first found one marker on B: NW.b1 at the
south-west corner, between the west column of decap cells and the first cell of the
south row, whose n-wells reach 0.39 um past their own outlines. Both shapes were the
neighbours', none the block's, so the south row now starts one cell east of the corner.
Run again on B's GDS, the check passed with no marker in 7 min 52 s at ``--mp=3``. On
the release 1.0 rebuild's GDS the changed check still fails, with 8,789 markers (8,794
before the change; 4,117 of them where the north copy abuts), in 14 min 18 s.

Not run
=======

The release run from a clean checkout, ``make signoff`` and ``make handoff`` as one
command, was not made: build B started from A's databases, and the spare fix of commit
98a2642 changes the spares stage, so every stage from there on must run again. The kit's
NWell and Metal tables and the abutment check were not run on build A.
