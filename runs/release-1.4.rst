===========
Release 1.4
===========

Release 1.4 of brx is commit 7244768. It mends bursts dropped after a second rx reset
while the sinks hold older words (design review Z3), as a full-layer release built by
the flow from synthesis. Its ``make signoff`` from a clean clone with an empty build
folder gives SIGNOFF PASS with 29 checks passed, every own check passes, and
``make handoff`` and ``make handoff-compare`` pass on its final database. Release 1.4
is signed off.

The mend
========

With one stop per FIFO, an rx reset that came while the ``hclk`` side was still
draining to the stop of an earlier one, with a burst written between the two, could
only be taken once the drain and its close were done, and both need the sink. Until
then ``rx_reset_ack`` stayed low, ``fifo_ready`` stayed low, and every burst found was
dropped. Commits 0c8adb1 and dfd2fd1 give each FIFO a queue of 16 stops. An rx reset
in drain or close pushes its stop behind the others and is acknowledged at once, or
shares the last stop when nothing was written after it, and close moves on to the next
stop. The specification, section Reset of the rx family alone, derives the 16 from the
framer's admission rule. In the unit synthesis of ``u_cdc`` alone (Yosys, generic
cells) the queue takes the unit from 3,797 to 4,388 cells.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.3's RTL
     - Release 1.4's RTL
   * - bench run ``rearm``, five trials across two and three rx resets with
       ``m_axis_tready`` low (commit 4404017)
     - 16 errors, the last burst of every trial dropped (``BURSTS_DELIVERED 0 and
       BURSTS_DROPPED 1, expected 1 and 0``)
     - passes
   * - ``u_cdc`` unit cases ``reset_rx_stalled_twice``, ``_cuts``, ``_many``,
       ``_random`` (commit 0c8adb1)
     - all four fail (bursts dropped, or a run that waits for a dropped burst's
       descriptor times out)
     - pass, ``_many`` with 16 stops waiting
   * - sign-off function checks (``make function``, merged tree)
     - \-
     - bench 16 of 16, mutants 26 of 30 and 16 of 20 in control logic

Flow
====

The first flow of the new RTL (a trial clone of dfd2fd1) stopped in the eco stage. Its
first round left eight pins above 90% of a slew or capacitance limit once extracted,
and the second round's long-net pass met ``u_in.sample_q[4]``, already an
``sg13g2_sdfrbpq_2`` with no stronger size, whose net ``replay_data[16]`` gets an
``sg13g2_buf_4`` at its output. Release 1.3's release run had not taken that path (all
20 long nets of its second round had a stronger size), and it failed three ways in
turn:

.. list-table::
   :header-rows: 1

   * - Commit
     - Failure
     - Change
   * - fada51d
     - ``[ERROR EST-0104] inconsistent parasitics state`` in ``insert_buffer``, with
       the nets on the round's SPEF
     - the placement estimate is loaded before the first buffer
   * - 9416ce4
     - signal 11 in ``odb::dbBlock::makeNewInstName`` from ``insert_buffer``
     - the buffer and net are given names (a probe on the trial's ``eco_round1``
       database inserted the buffer with them)
   * - 7244768
     - ``eco_round1.slow.spef was extracted from another netlist than this database's``
     - the round reads a copy of each SPEF without the nets that the buffers split,
       which keep their estimate until the round's own extraction
       (``load_parasitics_without``, seen failing on a net name that is not in the
       design)

With these the eco stage ran three rounds. Round 2 buffered ``replay_data[16]`` and
its antenna repair put nine diodes on ``u_replay.next_read_row[4]``, which left that
net above the fanout limit of 8 (19 loads). Round 3 sized
``u_replay.next_read_row[7]`` up, ``repair_design`` split the diode net with three
buffers, and the round ended with no pin above 90% of a limit and no antenna
violation:

.. code-block:: text

   ECO round 1 left 8 pins above 90% of a slew or capacitance limit, worst setup 0.441 ns at slow
   long net replay_data\[16\]: u_in.sample_q\[4\]$_DFF_PN0_ is sg13g2_sdfrbpq_2, the strongest of its kind, buffered at its output
   ECO round 2: 1 cells added, 23 nets to route again
   ECO round 2, antenna pass 2: 1 nets break a rule
   ECO round 2 left 1 pins above 90% of a slew or capacitance limit, worst setup 0.441 ns at slow
   ECO round 3: 3 cells added, 10 nets to route again
   ECO round 3, antenna pass 2: 0 nets break a rule
   ECO round 3 left 0 pins above 90% of a slew or capacitance limit, worst setup 0.441 ns at slow

The clock rebalance stage found nothing to size up this time and weakened three
buffers. Global route had no overflow, with Metal2 at 57.6% and Metal3 at 48.8% of
their resource (``runs/excerpts/release-1.4-congestion.txt``).

Release run
===========

A clone of 7244768, with ``build/`` a link to an empty cache folder and the locked
limits beside it so that ``lock`` compared, ran ``make signoff``, then ``make handoff``,
``make -j2 handoff-compare``, ``make flow-pair-report`` and ``make doc-picture``. The flow
ran at the default six threads and the sign-off tool at ``-j 8``. The trial clone of
dfd2fd1 ran the same flow inputs beside it (its ``eco.tcl`` replaced by 7244768's), and
its sign-off, own checks and hand-off views.

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Result
   * - ``make signoff``: the flow, synthesis to ``final.gds``
     - 1 h 39 min 46 s (22:13:41 to 23:53:27 UTC)
     - every stage ran; ``final.odb``, ``final.def`` and ``final.v`` are byte for byte
       the trial's, and ``final.gds`` equals the trial's on all 34 layers
       (``scripts/gds_digest.py``)
   * - the same: ``signoff run signoff/brx.toml -j 8 --record``
     - 36 min 22 s (23:53:27 to 00:29:49), beside a CI dry run; ``rtl`` 2,013 s,
       ``drc`` 2,174 s
     - ``SIGNOFF PASS brx: 29 passed; not applicable: frozen, rebuilt, levels, faults,
       record`` (``runs/excerpts/release-1.4-signoff.txt``)
   * - the same: the own checks
     - 14 min 15 s (00:29:49 to 00:44:04); 2 h 30 min 23 s for the whole target, which
       exited 0
     - every one passed (``runs/excerpts/release-1.4-own-checks.txt``)
   * - ``make handoff``, beside the own checks
     - 6 min 31 s
     - every view written and read back
   * - ``make -j2 handoff-compare``
     - 3 min 1 s
     - every model of each mode and corner within 0.0000 ns of flat timing, the
       clock-tree arcs within 0.0000 ns, every stand-alone SDC within 0.0005 ns;
       tolerance 0.001 ns (``runs/excerpts/release-1.4-handoff.txt``)
   * - ``make flow-pair-report``, on the sign-off's parasitics
     - 1 min 24 s
     - the worst path of each clock pair (``runs/excerpts/release-1.4-pairs.txt``)
   * - ``make doc-picture``
     - 22 s
     - ``doc/images/placed.png`` and ``final.png``

The trial (dfd2fd1 with 7244768's ``eco.tcl``, and release 1.3's bench) gave SIGNOFF
PASS with 29 checks, every own check passed, ``make handoff`` and ``make -j2 handoff-compare``
passed, and its ``make check-clocks`` log is line for line the release run's.

Figures
=======

From the sign-off tool's ``--record`` (``runs/signoff.csv``), ``make check-clocks`` and
the sign-off's IR analysis, with release 1.3's release run beside them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (2e8f4b0)
     - Release 1.4 (7244768)
   * - verdict
     - SIGNOFF PASS, 29 checks; every own check passed
     - SIGNOFF PASS, 29 checks; every own check passed
   * - setup, worst, func at slow
     - +0.719 ns
     - +0.474 ns (``u_detect.u_estimator.est_freq[0]`` on ``clk_rx_d2`` to
       ``u_derot.start_phase[23]`` on ``clk_rx``)
   * - hold, worst, at fast
     - +0.029 ns
     - +0.051 ns (``u_replay.write_row[19]`` to replay bank 5's ``A_ADDR[3]``)
   * - skew with OCV at slow: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``
     - 0.570 / 0.398 / 0.310 / 0.249 ns
     - 0.501 / 0.482 / 0.383 / 0.324 ns
   * - insertion at the late arrival: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4``
     - 2.640 / 2.497 / 2.411 ns
     - 2.566 / 2.539 / 2.437 ns
   * - worst rx-clock crossing skew
     - 0.531 ns (``clk_rx`` to ``clk_rx_d2``, data)
     - 0.501 ns (the same pair)
   * - power on the workload, slow
     - 37.81 mW
     - 38.63 mW (clock network 14.92, registers 17.09, logic 5.24, SRAMs 1.38 mW)
   * - static IR drop, VDD / VSS
     - 3.12 mV (0.29%) / 1.54 mV (0.14%)
     - 1.71 mV (0.16%) / 1.14 mV (0.11%)
   * - cell area
     - 998,009 um2
     - 1,019,833 um2 (61,015 cells placed, 852 of them antenna diodes)
   * - wire length
     - 2.536 m
     - 2.528 m
   * - die
     - 2.8992e6 um2 (1,903.20 x 1,523.34 um)
     - the same
   * - coverage, lines and branches
     - 99.05%, 98.70%
     - 99.06%, 98.72%

Power is 0.8 mW higher, and the clock network's share went from 14.3 to 14.9 mW. The
queue adds 173 registers on the ungated ``hclk`` (unit synthesis). The worst setup path
is now the crossing from the estimator into the derotator rather than a path inside
``u_derot``.

Clock check
-----------

``make check-clocks`` at slow in the functional mode with 5% OCV
(``runs/excerpts/release-1.4-clocks.txt``):

.. code-block:: text

   clock       pins SRAM    early     late   skew limit          insertion limit          averaged
   clk_rx      1376   16    1.992    2.566  0.501  0.60 met          2.566  2.70 met         0.347
   clk_rx_d2   3135    2    1.984    2.539  0.482  0.60 met          2.539  3.00 met         0.330
   clk_rx_d4   2181    0    1.981    2.437  0.383  0.60 met          2.437  3.00 met         0.236
   hclk         789    0    0.848    1.173  0.324  0.60 met          1.173     -             0.224
   clk_rx > clk_rx_d2     data     207     213  0.501  0.60 met, and 3 input ports

``clk_rx`` keeps 99 ps of skew margin and 134 ps of insertion margin, against 30 and
60 ps in release 1.3. ``clk_rx_d2`` now has the least, 118 ps of skew.

Hand-off views
==============

``make handoff`` wrote every view from the final database and read each back: the GDS
with the SRAM layouts, the LEF, the netlists with and without supplies, twelve timing
models, SPEF at each corner, an SDC for each mode and corner and the pin table, every
view naming the same 211 ports. The netlist with supplies agreed with the database on
446,757 pins, 251,951 of them supply pins. ``make handoff-compare`` held every model to
flat timing, 726 figures a corner in func and 780 in shift. The models' insertion delays
(every flip-flop and SRAM clock pin, the port's driver not counted), which the
integration notes give:

=============  ===============  ===============  ===============
Clock pin      Slow             Typical          Fast
=============  ===============  ===============  ===============
``clk_rx``     1.958-2.541 ns   1.260-1.668 ns   0.852-1.179 ns
``hclk``       0.746-1.060 ns   0.475-0.682 ns   0.325-0.461 ns
=============  ===============  ===============  ===============

Worst paths
===========

``make flow-pair-report`` on the sign-off's parasitics, the worst setup path at slow and
the worst hold path at fast of the clock pairs with the least margin (the whole table in
``runs/excerpts/release-1.4-pairs.txt``):

.. code-block:: text

   launch     capture        slack endpoints  start                                          end
   clk_rx_d2  clk_rx         0.474       103  u_detect.u_estimator.est_freq[0]$_DFFE_PN0P_/Q u_derot.start_phase[23]$_DFF_P_/D
   clk_rx     clk_rx         0.660      3854  u_derot.sample_sum[2]$_DFF_P_/Q                u_derot.k1_low[17]$_DFF_P_/D
   clk_rx     clk_rx_d2      1.583      1690  u_derot.product_k3[9]$_DFF_P_/Q                u_interp.a1_i[3]$_DFF_P_/D

   clk_rx     clk_rx         0.051      3854  u_replay.write_row[19]$_DFFE_PN0P_/Q           u_replay.u_ram_5.u_macro/A_ADDR[3]
   clk_rx_d2  clk_rx_d2      0.052      6119  u_detect.act_frame_words[8]$_DFFE_PN0P_/Q      u_detect.u_sequencer.watchdog[10]$_DFFE_PN0P_/SCD
   clk_rx_d4  clk_rx_d4      0.052      4110  u_cdc.u_data_fifo.storage[4][32]$_DFFE_PP_/Q   u_cdc.u_data_fifo.u_sync_read_pointer.stage1[4]$_DFF_PN0_/SCD

Layout
======

.. image:: ../doc/images/final.png

The final database, cells coloured by unit, drawn by ``make doc-picture`` in the release
run. ``doc/images/placed.png`` is the placed database of the same run.

What was not checked
====================

The sign-off's ``rtl`` check compared 25,151 of 25,192 points by proof and the other 41
on 20,000 random cycles (``u_sync.group_errors[11]`` and ``u_trellis.u_filter_0`` among
them), with ``scan_en`` and ``scan_mode`` at 0. The trial's checkout of dfd2fd1 holds
the bench without the ``rearm`` trials across two and three rx resets, so its function
checks (coverage 98.94% of lines and 98.60% of branches, against 99.06% and 98.72% here)
are not the release's, and only its layout, timing and own checks stand for the
release run's. Its ``power`` check took activity from a run without cell delays, so glitch
power is left out, and ``ir`` is static with ideal supplies at the straps. The faults
of the own checks were not run again in this run. A queue of 15 stops survives every
test, since the 16th stop exists only when the data FIFO has one free entry and no
burst can be admitted while its acknowledge waits. ``a_stop_room`` fires with its bound
at 15 in the unit case ``reset_rx_stalled_many``, so that case does reach 16 stops.

What stays open
===============

Listed in the README and not mended by this release: design review Z6, the ``hresetn``
status-handshake one-sided clear, the snapshot capture in the cycle of an rx reset, the
Verilator random-initial-value assertion at ``rtl/brx_detect_estimator.sv`` line 273,
the mutant survivors, and dynamic IR drop, which is not analysed.
