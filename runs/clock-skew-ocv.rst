=====================
Clock skew with OCV
=====================

The skew target holds at slow with 5% OCV, but the clock check of release 1.0 took
each clock pin's arrival midway between its early and its late path, so that the
derates cancelled. We changed the check to the latest late arrival less the earliest
early arrival, with the pessimism of the pair's common path removed, and added a
stage that rebalances the rx family's trees on the routed design's extracted
parasitics. On the release 1.0 database the new check reads ``clk_rx`` at 0.674 ns
and fails. After the new stage it reads 0.543 ns and passes.

All figures here are at slow_1p08V_125C in functional mode, with the sign-off's
extraction (kit rules through OpenRCX, wire capacitance scaled by 1.12), unless a
line says otherwise. "Release 1.0 database" means the rebuild of release 1.0 whose
stage stamps match commit 9e9a886 (stage inputs as at c429c42), copied into the
build folder. The check is ``scripts/check_clocks.tcl`` at commit 5110cea, and at
c67e0b1 it gives the same figures.

How the check measures
======================

Every register and SRAM clock pin hangs on the driver of its net, and every driver on
the driver of its own clock input, up to the clock port. The early and late arrival
of the rising edge is read at every pin and driver in one session with one corner
loaded. For a pair of pins, the skew is the late arrival of one less the early
arrival of the other, less the late minus early arrival at the last driver that both
paths share. One pass over the trees from the leaves up finds the worst pair of a
clock or of a crossing: each driver keeps the latest late and the earliest early pin
below it and pairs them across its children. Taking only the clock's latest and
earliest pins gives a lower bound, since their common path may be longer than that of
another pair. On the release 1.0 ``cts_repair.odb`` (placement estimate) the pass
agreed with a search over every pair of ``hclk`` (599 pins), and no pair of a sample
of 201,600 ``clk_rx`` pairs exceeded it.

The pessimism removed agrees with OpenSTA's own clock reconvergence pessimism on the
paths that it times, for example 0.0309 ns at ``clkbuf_trunk_clk_rx/X`` on the worst
``clk_rx`` to ``clk_rx_d2`` setup path and 0.0674 ns at ``clkbuf_u_gate_root/X`` on a
``clk_rx`` hold path into ``u_replay.read_row[0]``.

``make check-clocks`` runs three sessions: slow in functional mode (held), fast in
functional mode and slow in shift mode (reported). In shift mode the whole rx family
is one clock, so its ``clk_rx`` figure bounds every crossing among the family. Each
session extracts on its own and takes about a minute at four threads.

Release 1.0 database
====================

.. code-block:: text

   clock       pins SRAM    early     late   skew limit          insertion limit          averaged
   clk_rx      1344   16    1.732    2.473  0.674  0.60 MISSED       2.473  2.70 met         0.533
   clk_rx_d2   3054    2    1.804    2.341  0.470  0.60 met          2.341  3.00 met         0.331
   clk_rx_d4   2152    0    1.849    2.374  0.458  0.60 met          2.374  3.00 met         0.315
   hclk         599    0    1.019    1.270  0.251  0.60 met          1.270     -             0.137
     clk_rx MISSED: late u_replay.next_select[1]$_DFF_PN0_/CLK 2.473 under clkbuf_leaf_15_u_gate_root_registers/X,
       early u_replay.capture_word[88]$_DFFE_PN0P_/CLK 1.732 under clkbuf_leaf_60_u_replay/X,
       common to clkbuf_u_gate_root/X, 0.067 ns removed
   clk_rx > clk_rx_d2     data     207     212  0.553  0.60 met, and 3 input ports
   clk_rx_d2 > clk_rx     data     116      98  0.517  0.60 met
   check_clocks: FAIL, 1 targets missed or not measured

The worst pair of every clock is its extreme pair here, so the earlier reading of
0.674, 0.470, 0.458 and 0.251 ns stands as the figure. At fast the figures are 0.331,
0.214, 0.221 and 0.107 ns; in shift mode ``clk_rx`` reads 0.674 ns, from the same pair.

Why release 1.0 read 0.533 ns
=============================

The averaged ``clk_rx`` figure rose from 0.376 ns in the fourth route (sixth run,
commit 373437e) to 0.533 ns in release 1.0. Most of the rise is on the early side:
the earliest pin went from 1.962 ns (``u_derot.phase_top[5]``) to 1.823 ns
(``u_replay.capture_word[88]``), the latest from 2.338 ns to 2.355 ns
(``u_replay.next_select[1]``). The tree and balance scripts are the same in both
(last changed at 22faea5). Between the two, only the floorplan moved cells: replay
bank rows 2 and 3 stand 2 um apart (commit 2d0d616), so placement and the trees built
on it differ. The eco changes size data drivers and leave clock nets alone, and the
stages after the route moved the figure by 2 ps (0.535 ns on ``route.odb``, 0.533 ns
on ``final.odb``). The SRAM clock pins did not raise it: the fourth route's latest pin
was ``u_replay.u_ram_6.u_macro/A_CLK``, and in release 1.0 the SRAM pins lie inside
the span, between 1.985 and 2.194 ns. No hold or repair buffer sits on a clock net of
the final database (its 1,615 tree drivers are the two clock ports and tree, balance
and gate cells). The fourth
route's database no longer exists, so its pairs were not measured again.

In release 1.0 the extreme pair sits under the same two leaves at every stage from
the balance stage on. Measured on the stage databases of the release 1.0 rebuild:

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - ``clk_rx`` averaged (ns)
     - ``clk_rx`` with OCV (ns)
   * - ``clock_balance.odb``, ``cts_repair.odb``
     - placement estimate
     - 0.262
     - 0.413
   * - ``global_route.odb``
     - global route estimate
     - 0.599
     - 0.748
   * - ``route.odb``
     - extracted
     - 0.535
     - 0.677
   * - ``eco.odb``, ``final.odb``
     - extracted
     - 0.533
     - 0.674

The balance stage pads each branch to the latest mean arrival on placement estimates.
Late arrivals below ``clkbuf_u_gate_root/X`` on the two paths, placement estimate
against extraction:

.. list-table::
   :header-rows: 1

   * - Path below ``clkbuf_u_gate_root/X``
     - Placement estimate (ns)
     - Extracted (ns)
   * - to ``u_replay.next_select[1]``: nine balance buffers, ``clkbuf_1_1``, leaf 15
     - 1.723
     - 1.768
   * - to ``u_replay.capture_word[88]``: the ``u_replay`` gate, four tree levels, leaf 60
     - 1.447
     - 1.206

The root gate's register tree is held back by a chain of nine ``sg13g2_buf_8``
balance buffers (0.10 ns each), whose delay is their own and routes do not change.
The ``u_replay`` tree has no balance buffer above leaf 60 and long nets between its
levels. The estimate gives those nets 0.28 ns in all, and routed they take 0.14 ns;
with the sharper edges its buffers and gate gain another 0.10 ns, so that branch
comes out 0.24 ns earlier than it was balanced. On the late side, the
routed branch net ``clknet_1_1_u_gate_root_registers`` reaches leaves 14 and 15, which
hold ``u_replay.next_select[1..3]``, 450 um from its driver with a 0.337 ns edge, so
they arrive 0.1 ns after every other leaf. In this placement both extremes are
``u_replay`` registers near the banks, which the balance stage, working on means per
branch and on estimates, cannot see.

The rebalance stage
===================

``flow/scripts/clock_rebalance.tcl`` runs on the routed design after the antenna
stage. It extracts in a session of its own and reads the arrivals at slow with one
corner loaded (with both, ``clk_rx_d2``'s early arrival read 0.26 ns early). It holds
every early arrival of the rx family to the latest late arrival less the trunk's
pessimism and 0.55 ns. It changes only clock nets:

* The latest register's leaf, when it has a leaf of the same clock gate within 150 um
  with room under the fanout limit and an arrival 0.1 ns earlier, gives its registers
  to that leaf and is removed. Changed nets get placement estimates, every other net
  keeps its extraction.
* For each early register, the highest buffer above it whose registers stay under the
  latest arrival is sized down until they reach the target. A weaker buffer keeps its
  nets, so the extraction still holds, and it fits where the stronger one stood. Clock
  pins keep edges under 0.1 ns at slow.

Only the changed cells are legalised and only the changed nets routed again. On a copy
of the release 1.0 ``antennas.odb`` with three threads it took 26 minutes, 12 of them
in the detailed route. That run used the stage as committed in d3a60b9 but for its
report lines, and a rerun of the committed stage up to the route made the same
changes:

.. code-block:: text

   extracted, before: earliest early 1.731 ns (u_replay.capture_word[88]$_DFFE_PN0P_/CLK),
     latest late 2.475 ns (u_replay.next_select[1]$_DFF_PN0_/CLK), 0.713 ns apart less 0.031 ns
   late leaf clkbuf_leaf_15_u_gate_root_registers: 2 registers to clkbuf_leaf_19_u_gate_root_registers, 62 um away
   late leaf clkbuf_leaf_14_u_gate_root_registers: 1 registers to clkbuf_leaf_19_u_gate_root_registers, 88 um away
   early side: target 1.815 ns, latest late 2.396 ns
   early ...capture_word[88]: clkbuf_3_0_u_replay sg13g2_buf_16 to sg13g2_buf_8, 616 registers from 1.731 to 1.759 ns
   early ...capture_word[88]: clkbuf_leaf_60_u_replay sg13g2_buf_16 to sg13g2_buf_4, 8 registers from 1.759 to 1.812 ns
   early ...capture_word[96]: clkbuf_leaf_61_u_replay sg13g2_buf_16 to sg13g2_buf_4, 8 registers from 1.756 to 1.812 ns
   early ...read_pending[4]: clkbuf_1_7_u_replay sg13g2_buf_16 to sg13g2_buf_8, 64 registers from 1.749 to 1.837 ns
   early u_derot.step[10]: clkbuf_gate_u_derot sg13g2_buf_16 to sg13g2_buf_4, 495 registers from 1.768 to 1.824 ns
   early ...write_word[3]: clkbuf_1_5_u_replay sg13g2_buf_16 to sg13g2_buf_8, 64 registers from 1.778 to 1.876 ns
   early ...act_sync_word[62]: clkbuf_gate_u_detect sg13g2_buf_16 to sg13g2_buf_4, 1753 registers from 1.803 to 1.860 ns
   extracted and estimated, after: earliest early 1.824 ns, latest late 2.396 ns, 0.540 ns apart less 0.031 ns
   extracted and estimated, after: nominal spread 0.361 ns
   clock rebalance: 2 leaves merged, 7 buffers weakened
   clock rebalance: 13 nets to route again
   clock_rebalance, antenna pass 1: 0 nets break a rule

The detailed route ended with no violation. The check on ``clock_rebalance.odb``
(``FLOW_CLOCKS_STAGE=clock_rebalance``):

.. code-block:: text

   clock       pins SRAM    early     late   skew limit          insertion limit          averaged
   clk_rx      1344   16    1.822    2.396  0.543  0.60 met          2.396  2.70 met         0.364
   clk_rx_d2   3054    2    1.868    2.347  0.411  0.60 met          2.347  3.00 met         0.269
   clk_rx_d4   2152    0    1.849    2.375  0.458  0.60 met          2.375  3.00 met         0.315
   hclk         599    0    1.019    1.270  0.251  0.60 met          1.270     -             0.137
     clk_rx met: late u_clkgen.phase[0]$_DFF_PN0_/CLK 2.396 under clkbuf_phase_clk_rx/X,
       early u_derot.step[10]$_DFF_P_/CLK 1.822 under clkbuf_leaf_18_u_derot/X,
       common to clkbuf_trunk_clk_rx/X, 0.031 ns removed
   check_clocks: PASS

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.0 ``final.odb``
     - ``clock_rebalance.odb``
   * - skew ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``, with OCV
     - 0.674 / 0.470 / 0.458 / 0.251
     - 0.543 / 0.411 / 0.458 / 0.251
   * - ``clk_rx`` averaged, as release 1.0 measured it
     - 0.533
     - 0.364
   * - crossings, data: ``clk_rx`` > d2, d2 > ``clk_rx``, d2 > d4, d4 > d2
     - 0.553, 0.517, 0.445, 0.260
     - 0.464, 0.458, 0.451, 0.260
   * - crossings, reset: ``clk_rx`` > d2, ``clk_rx`` > d4
     - 0.485, 0.440
     - 0.423, 0.442
   * - insertion ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4``, late
     - 2.473 / 2.341 / 2.374
     - 2.396 / 2.347 / 2.375
   * - skew at fast, ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``
     - 0.331 / 0.214 / 0.221 / 0.107
     - 0.248 / 0.207 / 0.221 / 0.107
   * - shift mode, rx family / ``hclk``
     - 0.674 / 0.251
     - 0.543 / 0.251

The estimate before routing (0.540 ns for the family less the trunk) came within
3 ps of the routed figure. The stage added no slew, capacitance or fanout violator at
slow (31 before and after, data nets that the eco stage repairs and leaves whose
fanout counts antenna diodes), and the worst clock pin edge at slow went from 0.064
to 0.091 ns.

Setup and hold
==============

Worst slack by clock pair on each database's own extraction, one corner a session
(the release 1.0 column is ``antennas.odb``, the stage's input, before the eco
stages repair it):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ``antennas.odb``
     - ``clock_rebalance.odb``
   * - setup at slow, worst
     - +0.393
     - +0.391
   * - setup at slow, ``clk_rx`` > d4, d2 > ``clk_rx``
     - +0.942, +1.104
     - +0.890, +1.086
   * - hold at fast, worst (``clk_rx`` to itself), endpoints below 0
     - -0.014, 1
     - -0.013, 1
   * - hold at fast, ``clk_rx`` > d2, d2 > ``clk_rx``, d4 > ``clk_rx``
     - +0.043, +0.199, +0.234
     - +0.053, +0.197, +0.224

Delaying the early ``u_replay``, ``u_derot`` and ``u_detect`` branches costs hold on
paths into them and gives it back on paths out of them, and no pair's worst hold at
fast moved by more than 10 ps. The endpoints that the eco stage's hold repair will
take fell a little: under +0.02 ns at fast from 8 to 7, under +0.05 ns from 40 to 34,
under +0.1 ns from 181 to 173. No setup endpoint at slow is under +0.1 ns on either
database. The eco stages that follow repair hold on their own
extraction; they were not run on this database.

The eco stage after the rebalance
=================================

To see what the next stage makes of it, a copy of ``flow/scripts/eco.tcl`` that loads
and extracts ``clock_rebalance`` in place of ``antennas`` ran on the stage's database
with four threads (82 minutes). It took the same two rounds as in release 1.0:

.. list-table::
   :header-rows: 1

   * - eco stage (its own two-corner session)
     - Release 1.0 rebuild
     - After the rebalance
   * - cells added, round 1 / round 2
     - 27 / 1
     - 23 / 1
   * - after repair: setup at slow, hold at fast
     - +0.100, -0.016 ns
     - +0.111, -0.012 ns

``make check-clocks`` on that ``eco.odb`` (``FLOW_CLOCKS_STAGE=eco``) passed in
2 min 56 s: ``clk_rx`` 0.549 ns, ``clk_rx_d2`` 0.421 ns, ``clk_rx_d4`` 0.458 ns,
``hclk`` 0.250 ns, worst crossing 0.465 ns, insertion 2.397, 2.358 and 2.375 ns; at
fast ``clk_rx`` 0.250 ns, and 0.549 ns for the rx family in shift mode. The
eco_hold, hold_shift and final stages and the sign-off were not run on it.

Faults
======

``make check-clocks-fault`` requires each fault to fail the check with the faulted
pin or leaf as the late side of the pair that misses. The new ``delayed_leaf`` fault
slows one ``clk_rx`` leaf, early and late alike, until its pair is 0.65 ns apart with
the derates (or 0.05 ns over the clock's figure, where that is higher). On
``clock_rebalance.odb``, where the check passes:

.. code-block:: text

   fault: delayed leaf clkbuf_leaf_55_u_replay/X on clk_rx, 0.386 ns later (3.56 times its delay), its pair from 0.264 to 0.650 ns
   clk_rx      1344   16    1.822    2.539  0.650  0.60 MISSED       2.539  2.70 met         0.501
     clk_rx MISSED: late u_replay.rep_i[11]$_DFF_PN0_/CLK 2.539 under clkbuf_leaf_55_u_replay/X, ...
   clock check failed on the delayed_leaf fault, at clkbuf_leaf_55_u_replay/X, as it must

The averaged figure, 0.501 ns, would have passed release 1.0's check. The ``leaf``,
``sram`` and ``crossing`` faults fail as before, each at its own pin, on both
databases.

What was not run
================

The stage is not yet in the flow's stage list, so no full build has run it. Of the
stages after it only the eco stage ran, from a copy of its script, and the hold
stages, fill and sign-off have not run on its database. Its figures rest on our
own extraction, which is the sign-off's. The fourth route's pair could not be
measured again.
