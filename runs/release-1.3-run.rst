=========================================
Release 1.3, release run (not signed off)
=========================================

A clone of commit 4772df2, with ``build/`` a link to an empty cache folder and the
locked limits beside it so that ``lock`` compared, ran ``make signoff``: the whole flow
from synthesis at six threads, then ``signoff run signoff/brx.toml -j 8 --record`` and
every own check. The commit holds the two mends of the development run's sign-off
failures (commit 23f8a2a: register arrays mapped to flip-flops before the coarse
synthesis passes, and the floorplan keeping the block's outline) and the floorplan
fault copy's repair (4772df2).

Result: the sign-off tool gave SIGNOFF PASS, and every own check passed but
``make check-clocks``, which missed the skew target of clk_rx and clk_rx_d2 and the
insertion delay target of clk_rx. Release 1.3 is therefore not signed off, and this
commit is not named as a release.

.. list-table::
   :header-rows: 1

   * - Part of ``make signoff``
     - Time
     - Result
   * - flow, synthesis to ``final.gds``
     - 1 h 18 min 40 s (07:50:07 to 09:08:47 UTC)
     - every stage ran; the floorplan stage set the die at 1,903.20 x 1,523.34 um,
       54.96% of the core taken at the floorplan
   * - ``signoff run signoff/brx.toml -j 8 --record``
     - about 45 min
     - ``SIGNOFF PASS brx: 29 passed; not applicable: frozen, rebuilt, levels, faults,
       record`` (``runs/excerpts/release-1.3-run-signoff.txt``). ``rtl`` 7 of 7 items
       in 1,832 s (42 of 24,673 compare points on random cycles), ``goals`` 3 of 3
       (die 2.8992e6 um2), ``equiv``, ``gatesim`` 24 of 24, ``drc``, ``lvs``,
       ``slack`` 42 of 42, ``clocks`` 22 of 22, ``ir`` and ``power`` passed
   * - own checks
     - about 15 min; 2 h 3 min 30 s for the whole target
     - ``make check-clocks`` FAIL (``runs/excerpts/release-1.3-run-clocks.txt``);
       keep-out, routed floorplan (die outline included), scan shift through eight
       chains, four-state, ``config_race``, the kit's tables alone and with abutting
       neighbours, and the GDS outline passed

Figures recorded by ``--record`` (``runs/signoff.csv``): setup +0.718 ns, hold +0.029 ns,
power 37.87 mW, cell area 998,090 um2, die 2.8992e6 um2, 94,177 synthesised cells,
latency 2,326 clk_rx cycles.

The clock miss
==============

``make check-clocks`` at slow in the functional mode with 5% OCV:

.. code-block:: text

   clock       pins SRAM    early     late   skew limit          insertion limit
   clk_rx      1376   16    2.036    2.739  0.636  0.60 MISSED       2.739  2.70 MISSED
   clk_rx_d2   3137    2    2.070    2.787  0.650  0.60 MISSED       2.787  3.00 met
   clk_rx_d4   2181    0    2.036    2.411  0.310  0.60 met          2.411  3.00 met
   hclk         614    0    0.969    1.243  0.249  0.60 met          1.243     -
   clk_rx > clk_rx_d2     data     207     213  0.665  0.60 MISSED

The sign-off tool's ``clocks`` check passed; the project's check holds skew and
insertion delay at slow with the block's 5% OCV, as the targets table of the README
states them, and a design is signed off only when every own check passes.

Both late groups sit in the 60 um channel between replay banks 3 and 2, and their
branch nets run round bank 3 (a probe on the final database with the check's
parasitics, ``report_checks -format full_clock_expanded``):

* clk_rx: ``u_replay.next_select[0]`` at 2.739 ns, alone under
  ``clkbuf_leaf_18_u_gate_root_registers`` at (631, 1013) um, fed from
  ``clkbuf_1_2_u_gate_root_registers`` at (776, 779) um, whose net carries 0.510 pF; the
  leaf's stage takes 0.406 ns. Above it stands a chain of twelve balance buffers.
* clk_rx_d2: 26 registers of ``u_interp`` under ``clkbuf_1_4_u_interp`` at (721, 990) um,
  fed by the balance buffer ``clock_balance_32817190``, sg13g2_buf_8, at (751, 801) um,
  which drives 0.279 pF (0.231 ns, then 0.440 ns in ``clkbuf_1_4_u_interp``'s stage).

The clock rebalance stage of the flow moves registers of a late leaf only (it found
no leaf within 150 um for ``clkbuf_leaf_39_u_interp``) and otherwise works on the early
side, so nothing lowered these arrivals. Sizing ``clock_balance_32817190`` up to
sg13g2_buf_16 in the probe, with the same parasitics, took the u_interp group from 2.787
to 2.706 ns.

The mend, not yet run in full
=============================

The commit after this record adds a late side to the clock rebalance stage
(``flow/scripts/clock_rebalance.tcl``, section "Late side, balance buffers"): while the
latest late arrival is above 2.62 ns, the latest register's path is walked from its
leaf up, a balance buffer with a single load is sized up to sg13g2_buf_16 when that
brings its registers at least 10 ps earlier, and a link of a balance chain is removed
when its registers stay above the early side's floor. A first trial of the stage on a
copy of this run's routed database (a variant that held only to the family's earliest
early arrival before the early side) lowered the latest late arrival from 2.800 to
2.596 ns in the stage's own estimate, but a sized-up buffer over ``u_replay`` took
registers that no buffer could lift to 1.948 ns, a spread of 0.616 ns less 0.032 ns.
The committed version holds every change to that floor. Its run through the whole flow,
the sign-off and the own checks, and the release run from a clean clone that followed,
are in the record "Release 1.3".
