============
Release 1.1
============

Release 1.1 of brx is commit 4b3af86. Its ``make signoff`` gives SIGNOFF OPEN, with the
mutant bar alone on the pending list, and every own check and ``make handoff`` pass.
It is not a sign-off: only SIGNOFF PASS is one, and the mutant bar stays open as in
release 1.0.

What was run
============

A clone of the repository at commit 1c1361f, with ``build/`` a link to an empty cache
folder, ran ``make signoff`` at the default six threads: the flow built every stage
from synthesis to GDS, and the sign-off tool ran with ``-j 8``. That run's sign-off
passed every check but two: ``mutants`` (open, as listed) and ``electrical``, whose only
failed item was the pending row for the spare flip-flops' scan enable fanout: the
rebuilt spares stage had repaired the enable tree (41 buffers, as on the development
run's copy), so nothing failed under the row, and the tool asks for a pending row that
no longer matches a failure to be removed. Its ``--record`` wrote the run's figures to
``runs/signoff.csv``.

Commit 4b3af86 removes that row and commits the recorded figures. Neither file is read
by a flow stage, whose stamps hash their inputs, so ``make signoff`` at 4b3af86 in the
same clone rebuilt no stage and ran the sign-off tool and every own check again on the
same database. That second run is the release run, and the figures below are its own
unless a row says otherwise. ``make handoff``, ``make handoff-compare`` and
``make flow-hold-report`` ran at 4b3af86 beside it, and ``make flow-pair-report``
after it, on the sign-off's parasitics. A fully clean checkout of 4b3af86 was built
later, on a new machine, and gave the same figures (section "Clean rebuild at the release
commit").

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make signoff``: the flow, from an empty build folder
     - 1c1361f
     - 2 h 45 min 49 s to ``final.gds`` (synthesis 1 min 19 s, floorplan to power grid
       26 s, placement and the spares stage 5 min 8 s, clock trees and hold 6 min 22 s, global route 3 min
       43 s, detailed route 44 min 43 s, antennas 34 s, clock rebalance 15 min 29 s, eco 58 min 54 s
       in two rounds, eco_hold 14 min 53 s, hold_shift 13 min 45 s, fill and GDS
       33 s)
     - ``final.odb``, ``final.gds``
   * - the same ``make signoff``: ``signoff run signoff/brx.toml -j 8 --record``
     - 1c1361f
     - 1 h 4 min (DRC 3,836 s)
     - SIGNOFF FAIL: 27 passed; failed ``electrical`` on the stale pending row alone;
       open ``mutants``. Its own checks were stopped, since the release run repeats
       them
   * - ``make signoff``
     - 4b3af86
     - 1 h 14 min 48 s: the sign-off tool 55 min 38 s (DRC 3,325 s), the own checks 19 min 10 s (clocks 3 min 7 s, kit tables about 6 min, abutment about 8 min 30 s)
     - SIGNOFF OPEN: 28 passed, ``mutants`` open (25 of 30 caught against 26, on the pending list); every own check passed and the target exited 0; the recorded figures equal those committed
   * - ``make handoff``
     - 4b3af86
     - 9 min 7 s
     - every view written and read back (below)
   * - ``make handoff-compare``
     - 4b3af86
     - 9 min 40 s
     - every model within 1 ps of flat timing, every stand-alone SDC within 0.5 ps
   * - ``make flow-hold-report``
     - 4b3af86
     - 2 min 39 s
     - hold buffers by class (below)
   * - ``make flow-pair-report``
     - 4b3af86
     - 2 min 18 s
     - worst paths of each clock pair (below)
   * - ``.ci/run`` (``make test``) on another clean clone, with an empty ``HOME``
     - 1c1361f
     - 21 min 53 s, beside the flow
     - passed: "1 passed, 0 failed"
   * - ``.ci/run`` on a clean clone of the commit that adds this record, with an empty
       ``HOME``
     - 677953f
     - 21 min 10 s
     - passed: "1 passed, 0 failed"

Clean rebuild at the release commit
===================================

On a new machine (the earlier build folders were gone), a clone of 4b3af86 itself, with
an empty build folder and the locked limits beside it so that ``lock`` compared, ran
``make signoff``, then ``make handoff`` and ``make handoff-compare``, one after the
other, at the default six flow threads and ``-j 8``. A CI dry run of a994f37 ran beside
the flow for its first 17 minutes; nothing else ran.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make signoff``: the flow, from an empty build folder
     - 4b3af86
     - 2 h 11 min 41 s to ``final.odb`` (started 11:37:21 UTC, ``final.odb`` at 13:49:02)
     - ``final.odb``, ``final.gds``
   * - the same ``make signoff``: sign-off tool and own checks
     - 4b3af86
     - 1 h 12 min 25 s (DRC 3,305 s); 3 h 24 min 6 s for the whole target
     - SIGNOFF OPEN: 28 passed, ``mutants`` open (on the pending list); not applicable:
       frozen, rebuilt, levels, faults, record; no own check failed and the target
       exited 0. The 16 figures that ``--record`` wrote to ``runs/signoff.csv`` equal the
       committed ones digit for digit (``git diff`` empty): setup +0.046944 ns, hold
       +0.05058 ns, 37.6089 mW, 978,842 um2, wire 2.45807e+06 um
   * - ``make handoff``
     - 4b3af86
     - 6 min 55 s
     - exit 0, every view written and read back
   * - ``make handoff-compare``
     - 4b3af86
     - 7 min 46 s
     - exit 0: every model of each mode and corner within 0.0000 ns of flat timing, every
       stand-alone SDC within 0.0005 ns, tolerance 0.001 ns
   * - ``.ci/run`` on a clean clone with an empty ``HOME``
     - a994f37
     - 17 min 3 s
     - passed: "1 passed, 0 failed"

So release 1.1 builds from its own commit and an empty folder to the same recorded
figures. The sign-off summary and the comparison lines are in
``runs/excerpts/release-1.1-clean-rebuild.txt``. The run times above are shorter than
those of the first build, on another machine of the same kind; the figures are not.

Release 1.0 against release 1.1
===============================

Release 1.0's figures are those of its release run (record "Release 1.0", seventh full
run) unless the row names the rebuild of the eighth run (record "Fifth route: rebuild
on a new machine"), whose stage inputs are release 1.0's and whose sign-off figures
were the same. Its skew with OCV was read on the rebuild's final database with the
clock check of release 1.1 (record "Clock skew with OCV"); the crossings'
figures below come from the same check run again on that database in this session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - verdict of ``make signoff``
     - SIGNOFF OPEN, mutants alone; skew with OCV missed by its own later reading
     - SIGNOFF OPEN, mutants alone; every own check passes
   * - logic cells (the sign-off's count, buffers and ties aside)
     - 43,683
     - 43,683
   * - placed cells without fill and decap (final)
     - 58,055
     - 58,288
   * - spare cells
     - none
     - 752 in 47 groups (1.72% of the logic cells), with 188 ties
   * - hold buffers, functional / shift mode
     - 1,672 / not counted
     - 957 / 1
   * - cell area (sign-off)
     - 977,160 um²
     - 978,842 um²
   * - utilisation at the floorplan
     - 54.0% (core = die)
     - 54.4% (core inset 2.88 um west and east, 3.78 um north and south)
   * - utilisation after placement, SRAMs included (placed database)
     - 60.2% (rebuild)
     - 61.2%
   * - utilisation at the end, SRAMs included
     - 63.6%
     - 64.2%
   * - wire length
     - 2.42 m
     - 2.46 m
   * - power on the workload, slow
     - 37.29 mW
     - 37.61 mW
   * - static IR drop, VDD / VSS
     - 0.54% / not recorded
     - 0.34% / 0.11%
   * - worst setup, func at slow
     - +0.231 ns (recovery), +0.393 ns on data
     - +0.047 ns (``u_derot.table_phase[1]`` to ``u_derot.trig_sin_magnitude[3]``); recovery +2.570 ns
   * - worst hold, fast / slow
     - +0.048 ns / not recorded
     - +0.051 ns / +0.140 ns
   * - skew with OCV at slow: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``
     - **0.674** (missed) / 0.470 / 0.458 / 0.251 ns (rebuild)
     - 0.473 / 0.374 / 0.389 / 0.218 ns
   * - crossings, data: ``clk_rx`` > d2, d2 > ``clk_rx``, d2 > d4, d4 > d2
     - 0.553, 0.517, 0.445, 0.260 ns (rebuild)
     - 0.456, 0.461, 0.456, 0.335 ns
   * - crossings, reset: ``clk_rx`` > d2, ``clk_rx`` > d4
     - 0.485, 0.440 ns (rebuild)
     - 0.393, 0.405 ns
   * - skew reported: ``clk_rx`` at fast, in shift
     - 0.331 ns, 0.674 ns (rebuild)
     - 0.308 ns, 0.524 ns
   * - insertion delay at the late arrival: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4``
     - 2.473 / 2.341 / 2.374 ns (rebuild)
     - 2.584 / 2.539 / 2.484 ns (limits 2.7 / 3.0 / 3.0)
   * - GDS shapes past the outline
     - on 17 layers (rebuild)
     - none, 34 layers
   * - kit NWell, Metal and TopMetal1 tables with abutting neighbours
     - 8,789 markers (rebuild)
     - none
   * - block Metal5 in the keep-out square
     - 2,277 um²
     - none
   * - timing models
     - three, func only, latest clock-to-output only
     - twelve, early and late, func and shift, with OCV, within 1 ps of flat timing
   * - flow to GDS, from empty
     - 3 h 10 min (rebuild, six threads)
     - 2 h 46 min (six threads)
   * - sign-off tool, own checks
     - 1 h 31 min (DRC 4,786 s), own checks not timed (rebuild)
     - 55 min 38 s (DRC 3,325 s), 19 min 10 s
   * - ``make handoff``
     - 6 min 36 s (rebuild)
     - 9 min 7 s

Hold buffers by class and cause
===============================

``make flow-hold-report`` counts the hold buffers of the final database by the stage
that added them, the clock pair of the path they delay and the kind of pin they feed
(runs/excerpts/release-1.1-hold-buffers.txt, with release 1.0's from the record "Sixth
route: the release 1.1 changes"). The power is the buffers' own at fast with the
default activity, and only ranks the classes.

.. list-table::
   :header-rows: 1

   * - Class (functional mode)
     - Release 1.0
     - Release 1.1
     - Cause
   * - all
     - 1,672 (27,303 um², 1.03 mW)
     - 957 (15,627 um², 0.68 mW)
     -
   * - SRAM inputs
     - 759
     - 718
     - the macro's own hold time against the registers' arrival
   * - data ``clk_rx`` to ``clk_rx_d2``
     - 314
     - 83
     - release 1.0: mostly the mixed-corner latency of the divided clock; 1.1: short
       paths from early ``clk_rx`` leaves into late ``clk_rx_d2`` leaves
   * - data ``clk_rx_d2`` to ``clk_rx_d4``
     - 315
     - 23
     - the same
   * - data ``clk_rx_d4`` to ``clk_rx_d2``
     - 35
     - 0
     - release 1.0 only: the mixed-corner latency, in the optimistic direction
       for the reverse pair
   * - data within ``clk_rx`` and within ``clk_rx_d2``
     - 126
     - 30
     - short paths between leaves of one tree
   * - scan inputs (``SCD``)
     - 123
     - 103
     - short chain links between neighbouring flip-flops
   * - shift mode, added by ``hold_shift``
     - not counted
     - 1 (an SRAM input)
     -

Release 1.0 repaired hold after the clock trees with both corners in one session,
where a divided clock took the slow corner's latency up to its gate at fast too; that
made ``clk_rx`` into the divided clocks read too pessimistic and the reverse too
optimistic, and the crossings' 664 buffers came mostly from it. Release 1.1 repairs hold
at fast alone after the trees (``cts_hold``, 887 buffers), with every round guarded
against the slow setup of the paths it delays, and again at fast on the eco stage's
extraction (``eco_hold``, 70) and in shift mode (``hold_shift``, 1). The SRAM inputs keep
95% of their buffers: their need is the macro's own hold time, 0.34 to 0.40 ns at fast
and 0.85 to 1.0 ns at slow, against the registers' arrival, and the specification says
why delay cells serve it better than clocking the SRAMs late within the skew target.

Skew and insertion delay with OCV
=================================

``make check-clocks`` in the release run (runs/excerpts/release-1.1-clocks.txt) takes
the latest late less the earliest early arrival of every pair of clock pins, with the
common path's pessimism removed at the pair's last shared driver, on an extraction made
as the sign-off makes it, and prints the pair that sets each figure:

.. code-block:: text

   clock       pins SRAM    early     late   skew limit          insertion limit
   clk_rx      1382   16    2.039    2.584  0.473  0.60 met          2.584  2.70 met
   clk_rx_d2   3084    2    2.061    2.507  0.374  0.60 met          2.539  3.00 met
   clk_rx_d4   2174    0    2.024    2.484  0.389  0.60 met          2.484  3.00 met
   hclk         603    0    1.041    1.288  0.218  0.60 met          1.288     -
     clk_rx met: late spare_c1r5_flop_1/CLK 2.584 under clkbuf_leaf_28_u_replay/X,
       early u_in.ahead_high[14]$_DFFE_PN0P_/CLK 2.039 under clkbuf_leaf_47_u_gate_root_registers/X,
       common to clkbuf_u_gate_root/X, 0.072 ns removed
   crossing               kind  launch capture   skew limit
   clk_rx > clk_rx_d2     data     207     213  0.456  0.60 met, and 3 input ports
   clk_rx > clk_rx_d2     reset      1    1430  0.393  0.60 met
   clk_rx_d2 > clk_rx     data     116      98  0.461  0.60 met
   clk_rx_d2 > clk_rx_d4  data     210     210  0.456  0.60 met
   clk_rx_d4 > clk_rx_d2  data      34      59  0.335  0.60 met
   clk_rx > clk_rx_d4     reset      1     912  0.405  0.60 met
   check_clocks: PASS

Reported, not held: at fast ``clk_rx`` 0.308 ns (every other clock and crossing 0.226 ns or less), and in
shift mode, where the rx family is one clock, 0.524 ns. The clock rebalance stage
found a nominal spread of 0.535 ns on ``clk_rx`` after routing, weakened 18 buffers above
the earliest registers and routed 24 clock nets again; it merged no leaves. The
latest ``clk_rx`` pin is a spare flip-flop on a far ``u_replay`` leaf, as on the
development run at fast. The ``clk_rx`` insertion delay, 2.584 ns, leaves 0.116 ns to
its limit, since the stage holds early arrivals back rather than pulling the latest
forward.

Worst setup and hold paths
==========================

``make flow-pair-report`` gives the worst setup path at slow and the worst hold path at
fast of each clock pair, ports included, in both modes, with the sign-off's parasitics
(runs/excerpts/release-1.1-pairs.txt). Functional mode:

.. code-block:: text

   Worst setup path of each clock pair, mode func, slow_1p08V_125C
   launch     capture        slack  start                                   end
   clk_rx     clk_rx         0.047  u_derot.table_phase[1]$_DFF_P_/Q        u_derot.trig_sin_magnitude[3]$_DFF_P_/D
   clk_rx     clk_rx_d2      1.262  u_in.window_open$_DFF_PN0_/Q            u_detect.u_sequencer.watchdog[13]$_DFFE_PN0P_/D
   clk_rx     clk_rx_d4      2.148  scan_in[5]                              u_cdc.u_data_fifo.storage[13][1]$_DFFE_PP_/SCD
   clk_rx_d2  clk_rx         1.082  u_detect.u_estimator.est_freq[1]$_DFFE_PN0P_/Q u_derot.start_phase[22]$_DFF_P_/D
   clk_rx_d2  clk_rx_d2      1.418  u_interp.odd_start$_DFF_P_/Q            u_interp.u_farrow_i.c1[12]$_DFF_P_/D
   clk_rx_d2  clk_rx_d4      3.937  u_interp.y_valid$_DFF_PN0_/Q            u_trellis.window_i[1]$_DFF_PN0_/D
   clk_rx_d2  hclk          18.542  u_ahb.u_rx.snapshot_bursts_delivered[11]$_DFFE_PN0P_/Q u_ahb.status_bursts_delivered[11]$_DFFE_PN0P_/D
   clk_rx_d4  clk_rx_d2      2.232  u_sync.burst_done$_DFF_PN0_/Q           u_detect.u_sequencer.watchdog[13]$_DFFE_PN0P_/D
   clk_rx_d4  clk_rx_d4     16.352  u_cdc.u_data_fifo.u_sync_read_pointer.q[4]$_DFF_PN0_/Q u_cdc.u_data_fifo.storage[14][12]$_DFFE_PP_/D
   clk_rx_d4  hclk          15.857  u_cdc.u_data_fifo.storage[5][32]$_DFFE_PP_/Q u_cdc.balance[5]$_DFFE_PN0P_/D
   hclk       clk_rx_d2     18.264  u_ahb.hold_window_start[30]$_DFFE_PN0P_/Q u_ahb.u_rx.cfg_window_start[30]$_DFFE_PN0P_/D
   hclk       clk_rx_d4     19.102  u_cdc.u_desc_fifo.read_pointer_gray[2]$_DFFE_PN0P_/Q u_cdc.u_desc_fifo.u_sync_read_pointer.stage1[2]$_DFF_PN0_/D
   hclk       hclk           4.294  u_ahb.address[9]$_DFFE_PN0P_/Q          hrdata[7]

   Worst hold path of each clock pair, mode func, fast_1p32V_m40C
   clk_rx     clk_rx         0.051  u_replay.write_word[61]$_DFFE_PN0P_/Q   u_replay.u_ram_5.u_macro/A_DIN[11]
   clk_rx     clk_rx_d2      0.051  u_replay.rep_index[15]$_DFF_PN0_/Q      u_detect.u_estimator.replay_index[15]$_DFF_P_/D
   clk_rx     clk_rx_d4      0.240  scan_in[6]                              u_sync.history_shifted$_DFF_PN0_/SCD
   clk_rx_d2  clk_rx         0.210  u_detect.u_estimator.est_freq[8]$_DFFE_PN0P_/Q u_derot.step[8]$_DFF_P_/D
   clk_rx_d2  clk_rx_d2      0.051  u_detect.threshold[0]$_DFFE_PN0P_/Q     u_detect.u_sequencer.watchdog[17]$_DFFE_PN0P_/SCD
   clk_rx_d2  clk_rx_d4      0.091  u_detect.act_sync_word[43]$_DFFE_PN0P_/Q u_sync.sync_word[43]$_DFF_P_/D
   clk_rx_d4  clk_rx_d2      0.064  u_sync.burst_done$_DFF_PN0_/Q           u_detect.u_sequencer.burst_done_previous$_DFF_PN0_/D
   clk_rx_d4  clk_rx_d4      0.057  u_cdc.u_data_fifo.storage[5][21]$_DFFE_PP_/Q u_cdc.u_data_fifo.u_sync_read_pointer.stage1[3]$_DFF_PN0_/SCD
   hclk       hclk           0.085  u_cdc.last_packet_words[5]$_DFFE_PN0P_/Q u_cdc.u_sync_rx_running.stage1$_DFF_PN0_/SCD

The crossings to and from ``hclk`` are timed under the maximum delays of the
constraints, as in release 1.0; the excerpt also gives the port paths and shift mode,
where the worst setup path is ``scan_en`` at +15.5 ns and the worst hold +0.051 ns.

The worst setup path, +0.047 ns, runs inside ``u_derot`` from ``table_phase[1]`` through
the trigonometric table's decode. Its largest step is ``_129192_``, an ``sg13g2_o21ai_1``
that drives 0.139 pF into three wire buffers the eco stage had put on the net: 2.08 ns
of slew and 1.69 ns of delay in one gate, under the 90% slew mark that the eco stage
repairs to, so its second round sized other drivers and stopped once setup was met.
The clock rebalance stage also slowed the ``u_derot`` branch (``clkbuf_3_0_u_derot``
from ``sg13g2_buf_16`` to ``sg13g2_buf_2``), which delays launch and capture alike
here. The path meets its target; the margin is the thinnest of the release.

Own checks
==========

``make signoff`` ran these after the sign-off tool (runs/excerpts/release-1.1-own-checks.txt):

.. code-block:: text

   check_keepout: PASS             Metal5 inside the square: 0.0 um2 of 48400 um2, from 0 nets
   FLOORPLAN CHECK PASS            inset 2.88/3.78 um, 54.39% at the floorplan, nine SRAMs,
                                   47 spare groups (clk_rx 19, clk_rx_d2 15, clk_rx_d4 11, hclk 2),
                                   752 spare cells, 1.72% of 43,683, every logic region with a group,
                                   0 signal shapes above Metal5, TopMetal2 free
   scan shift: PASS                eight chains (955, 957, 943, 939, 939, 941, 946 on clk_rx,
                                   603 on hclk), 1,978 cycles at 40 ns on the final database
   four-state: PASS                both resets released, 871 samples of 24 points, all known
   kit deck markers in final_brx_nwell_metaln.lyrdb: none
   check_gds_outline: PASS, every shape on 34 layers lies inside the die outline
   check_kit_drc_abutment: PASS, no marker in abutment_abutment_full.lyrdb (about 8 min 30 s)
   check_clocks: PASS (above)

Each check has a fault target that makes it fail on a broken input; those were run
when each check landed (records "Layout checks for release 1.1", "Clock skew with OCV",
"Hand-off views of release 1.1") and were not run again on this database.

Hand-off views
==============

``make handoff`` wrote and read back every view: the GDS with the SRAM layouts, the
LEF, the netlists with and without supplies, twelve timing models (early and late, func
and shift, slow, typical and fast), SPEF at each corner, an SDC per mode and corner and
the pin table (runs/excerpts/release-1.1-handoff.txt). The netlist with supplies
agreed with the database on 438,939 pins, 252,791 of them supply pins; the abstract is
open on Metal1 to Metal5 over the keep-out and on TopMetal1 but for the six straps,
where the block's own wires measure 0 um² on every layer. ``make handoff-compare`` held
every model to flat timing, 726 figures a corner in func and 780 in shift, with the
largest difference under 0.05 ps against the 1 ps tolerance, and each stand-alone SDC's
port slacks within 0.5 ps of the committed SDC's.

Layout
======

.. image:: ../doc/images/release-1.1-final.png

The routed design of this run with its fill (``make doc-picture`` at 4b3af86 on the
release run's ``final.odb`` and placed database, kept as ``doc/images/release-1.1-final.png``;
``doc/images/release-1.1-placed.png`` is the placed one). The labelled blocks are the nine SRAMs, replay banks 0 to 7 and the preamble
buffer; cells are coloured by unit as the key gives, and each white mark is a spare
group.

Open at this release
====================

* The mutant bar: 25 of 30 caught against 26 (control 15 of 20), as in release 1.0.
  The testbench and its cases now stand in the lock, and no better test reached a
  survivor in this release; ``signoff/pending`` gives each survivor with its reason.
  Since it is open, ``signoff run --release`` was not run.
* Dynamic IR drop is not analysed.
* The thinnest margins, all met: setup +0.047 ns on the ``u_derot`` table path above,
  hold +0.051 ns at fast (the repair's 0.05 ns margin), ``clk_rx`` insertion 0.116 ns
  under its limit.
