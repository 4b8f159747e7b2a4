===========
Release 1.3
===========

Release 1.3 of brx is commit 2e8f4b0. It mends five receiver defects shown at the ports
of release 1.2 and the configuration race of design review Y1 (record "Release 1.3,
development"), as a full-layer release built by the flow from synthesis. Its
``make signoff`` from a clean clone with an empty build folder gives SIGNOFF PASS with
29 checks passed, every own check passes, and ``make handoff`` and
``make handoff-compare`` pass on its final database. Release 1.3 is signed off.

Commit 2e8f4b0 holds the flow of the first release run (record "Release 1.3, release
run", commit 4772df2), the clock rebalance stage's late side (fa4b0c6) that answers
that run's clock miss, and a change to the interface document alone.

Release run
===========

A clone of 2e8f4b0, with ``build/`` a link to an empty cache folder and the locked
limits beside it so that ``lock`` compared, ran ``make signoff``, then ``make handoff``,
``make -j2 handoff-compare``, ``make flow-pair-report`` and ``make doc-picture``. The flow
ran at the default six threads and the sign-off tool at ``-j 8``. Beside the flow, a
trial checkout of fa4b0c6 ran its sign-off and own checks on a database that the same
flow had built from the first release run's routed database (below), and its hand-off
views.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - ``make signoff``: the flow, synthesis to ``final.gds``
     - 1 h 23 min (15:57:31 to 17:20:32 UTC)
     - every stage ran; ``final.odb``, ``final.def`` and ``final.v`` are byte for byte
       the trial's, and ``final.gds`` equals the trial's on all 34 layers
       (``scripts/gds_digest.py``; the files differ in the path in the header only)
   * - the same: ``signoff run signoff/brx.toml -j 8 --record``
     - 31 min 35 s (17:20:32 to 17:52:07); ``rtl`` 1,849 s, ``drc`` 1,888 s
     - ``SIGNOFF PASS brx: 29 passed; not applicable: frozen, rebuilt, levels, faults,
       record`` (``runs/excerpts/release-1.3-signoff.txt``)
   * - the same: the own checks
     - 13 min 20 s (17:52:07 to 18:05:27); 2 h 7 min 56 s for the whole target, which
       exited 0
     - every one passed (``runs/excerpts/release-1.3-own-checks.txt``)
   * - ``make handoff``
     - 5 min 49 s
     - every view written and read back
   * - ``make -j2 handoff-compare``
     - 2 min 51 s
     - every model of each mode and corner within 0.0000 ns of flat timing, the
       clock-tree arcs within 0.0000 ns, every stand-alone SDC within 0.0005 ns;
       tolerance 0.001 ns (``runs/excerpts/release-1.3-handoff.txt``)
   * - ``make flow-pair-report``, on the sign-off's parasitics
     - 1 min 20 s
     - the worst path of each clock pair (``runs/excerpts/release-1.3-pairs.txt``)
   * - ``make doc-picture``
     - 24 s
     - ``doc/images/placed.png`` and ``final.png``, pixel for pixel the trial's
       (ImageMagick ``compare -metric AE``: 0 on each)

Figures
=======

From the sign-off tool's ``--record`` (``runs/signoff.csv``), ``make check-clocks`` and
the sign-off's IR analysis, with release 1.3's first release run beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - First release run (4772df2)
     - Release 1.3 (2e8f4b0)
   * - verdict
     - SIGNOFF PASS, 29 checks; ``make check-clocks`` failed
     - SIGNOFF PASS, 29 checks; every own check passed
   * - setup, worst, func at slow
     - +0.718 ns
     - +0.719 ns (``u_derot.sample_sum[0]`` to ``u_derot.k1_low[18]``)
   * - hold, worst, at fast
     - +0.029 ns
     - +0.029 ns (``u_detect.u_correlator.ram_write_data[7]`` to the preamble
       buffer's ``A_DIN[7]``)
   * - skew with OCV at slow: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``
     - 0.636 / 0.650 / 0.310 / 0.249 ns
     - 0.570 / 0.398 / 0.310 / 0.249 ns
   * - insertion at the late arrival: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4``
     - 2.739 / 2.787 / 2.411 ns
     - 2.640 / 2.497 / 2.411 ns
   * - worst rx-clock crossing skew
     - 0.665 ns (``clk_rx`` to ``clk_rx_d2``, data)
     - 0.531 ns (the same pair)
   * - skew reported at fast (``clk_rx``) and in shift
     - not recorded
     - 0.347 and 0.578 ns
   * - power on the workload, slow
     - 37.87 mW
     - 37.81 mW
   * - static IR drop, VDD / VSS
     - not recorded
     - 3.12 mV (0.29%) / 1.54 mV (0.14%)
   * - cell area
     - 998,085 um2
     - 998,009 um2
   * - wire length
     - 2.537 m
     - 2.536 m
   * - die
     - 2.8992e6 um2
     - 2.8992e6 um2 (1,903.20 x 1,523.34 um)
   * - global route
     - 0 overflow
     - 0 overflow, Metal2 56.5% and Metal3 48.4% of their resource
       (``runs/excerpts/release-1.3-congestion.txt``)

The stages up to the clock rebalance stage are the first release run's: their inputs did
not change, and their databases (``synth.v``, ``floorplan.odb``, ``global_place.odb``,
``route.odb``, ``antennas.odb``) are byte for byte those that the trial below took from
that run, as is the stage's own output. The rebalance stage's late side sized up two balance
buffers and removed one link of a balance chain:

.. code-block:: text

   late u_interp.b1_i[13]$_DFF_P_/CLK: clock_balance_32817190 sg13g2_buf_8 to sg13g2_buf_16, 26 registers from 2.800 to 2.718 ns
   late u_interp.b1_i[13]$_DFF_P_/CLK: clock_balance_22417086 sg13g2_buf_8 to sg13g2_buf_16, 336 registers from 2.718 to 2.708 ns
   late u_replay.next_select[0]$_DFF_PN0_/CLK: chain link clock_balance_31017172 removed, 19 registers from 2.717 to 2.596 ns late, 2.160 ns early
   clock rebalance: 0 leaves merged, 2 balance buffers sized up, 1 chain links removed, 49 buffers weakened

The stage estimates with the nets' old extracted wires (``without_sizes``), and so it
put the u_interp group at 2.703 ns. Once the ECO stage had routed the sized-up buffer's
net again, the net carried 0.062 pF where the old one, round bank 3, carried 0.279 pF,
and ``clkbuf_1_4_u_interp``'s stage fell from 0.440 to 0.155 ns (a probe on the final
database with the clock check's parasitics, ``report_checks -format
full_clock_expanded`` to ``u_interp.b1_i[13]``). clk_rx_d2's latest register is now in
``u_hb`` at 2.497 ns.

Clock check
-----------

``make check-clocks`` at slow in the functional mode with 5% OCV
(``runs/excerpts/release-1.3-clocks.txt``):

.. code-block:: text

   clock       pins SRAM    early     late   skew limit          insertion limit          averaged
   clk_rx      1376   16    1.990    2.628  0.570  0.60 met          2.640  2.70 met         0.419
   clk_rx_d2   3137    2    2.031    2.497  0.398  0.60 met          2.497  3.00 met         0.240
   clk_rx_d4   2181    0    2.036    2.411  0.310  0.60 met          2.411  3.00 met         0.153
   hclk         614    0    0.969    1.243  0.249  0.60 met          1.243     -             0.164
   clk_rx > clk_rx_d2     data     207     213  0.531  0.60 met, and 3 input ports

clk_rx keeps the least margin: 30 ps of skew, between ``u_replay.next_select[0]`` (2.628
ns) and ``u_replay.capture_word[107]`` (1.990 ns), and 60 ps of insertion delay.

Hand-off views
==============

``make handoff`` wrote every view from the final database and read each back: the GDS
with the SRAM layouts, the LEF, the netlists with and without supplies, twelve timing
models, SPEF at each corner, an SDC for each mode and corner and the pin table, every
view naming the same 211 ports. The netlist with supplies agreed with the database on
446,055 pins, 253,757 of them supply pins. ``make handoff-compare`` held every model to
flat timing, 726 figures a corner in func and 780 in shift. The models' insertion delays (every flip-flop and SRAM
clock pin, the port's driver not counted), which the integration notes give:

=============  ===============  ===============  ===============
Clock pin      Slow             Typical          Fast
=============  ===============  ===============  ===============
``clk_rx``     1.967-2.615 ns   1.247-1.758 ns   0.839-1.250 ns
``hclk``       0.886-1.151 ns   0.569-0.740 ns   0.385-0.505 ns
=============  ===============  ===============  ===============

Worst paths
===========

``make flow-pair-report`` on the sign-off's parasitics, the worst setup path at slow and
the worst hold path at fast of the clock pairs with the least margin (the whole table in
``runs/excerpts/release-1.3-pairs.txt``):

.. code-block:: text

   launch     capture        slack endpoints  start                                          end
   clk_rx     clk_rx         0.719      3854  u_derot.sample_sum[0]$_DFF_P_/Q                u_derot.k1_low[18]$_DFF_P_/D
   clk_rx     clk_rx_d2      0.995      1690  u_derot.product_k1[9]$_DFF_P_/Q                u_interp.a1_q[7]$_DFF_P_/D
   clk_rx_d2  clk_rx         1.119       103  u_ahb.u_rx.cfg_window_start[1]$_DFFE_PN0P_/Q   u_in.window_offset[25]$_DFF_PN0_/D
   clk_rx_d2  clk_rx_d2      1.543      6121  u_interp.odd_start$_DFF_P_/Q                   u_interp.u_farrow_q.c1[12]$_DFF_P_/D

   clk_rx_d2  clk_rx_d2      0.029      6121  u_detect.u_correlator.ram_write_data[7]$_DFF_P_/Q u_detect.u_ram_pre.u_macro/A_DIN[7]
   clk_rx     clk_rx         0.050      3854  u_replay.write_word[143]$_DFFE_PN0P_/Q         u_replay.next_select[1]$_DFF_PN0_/SCD
   clk_rx_d4  clk_rx_d2      0.051        59  u_sync.burst_done$_DFF_PN0_/Q                  u_detect.u_sequencer.burst_done_previous$_DFF_PN0_/D

The hold stages ended at +0.050 ns on the flow's own extraction (the eco_hold and
hold_shift logs). With the sign-off's parasitics the preamble buffer's data input reads
+0.029 ns, as in the first release run.

Layout
======

.. image:: ../doc/images/final.png

The final database, cells coloured by unit, drawn by ``make doc-picture`` in the release
run. ``doc/images/placed.png`` is the placed database of the same run.

The trial beside it
===================

Before the release commit, a clone of fa4b0c6 took the first release run's database
from its clock rebalance stage on (``make build/flow/final.odb``, 30 min at six threads),
and ran ``make check-clocks`` (2 min, PASS), ``make signoff`` on that database
(47 min 35 s: SIGNOFF PASS with 29 checks, every own check passed), ``make handoff``
(6 min 7 s) and ``make -j2 handoff-compare`` (3 min 10 s, every model within 0.0000 ns).
Its final database is byte for byte the release run's, so its figures are the release
run's.

What was not checked
====================

The sign-off's ``rtl`` check compared 24,631 of 24,673 points by proof and the other 42
on 20,000 random cycles (``u_sync.group_errors`` and ``u_trellis.u_filter_0`` among
them), with ``scan_en`` and ``scan_mode`` at 0. Its ``power`` check took activity from a
run without cell delays, so glitch power is left out, and ``ir`` is static with ideal
supplies at the straps. The faults of the own checks were not run again in this run.

What stays open
===============

Listed in the README and not mended by this release: design review Z3 and Z6, the
``hresetn`` status-handshake one-sided clear, the snapshot capture in the cycle of an rx
reset, the Verilator random-initial-value assertion at ``rtl/brx_detect_estimator.sv``
line 273, the mutant survivors, and dynamic IR drop, which is not analysed.
