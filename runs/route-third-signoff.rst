==============================
Third route and full sign-off
==============================

The design was rebuilt from synthesis with the fixes that the third full run of the
second route called for (``route-second-signoff.rst``) and the one RTL change since the
freeze, taken to GDS, and judged by a whole ``signoff run signoff/brx.toml``. The first
full run on it (the fourth in all) found one new miss, which one more line in the
eco_hold stage answered, and the fifth run closes this record.

What changed since the second route
===================================

* RTL (commit 37f9abd): the configuration transfer waits after ``hresetn`` until the
  receiving side has seen the reset (P14 in the design review). Synthesis of the RTL
  at commit d5dad2d, where only the assertion's form changed, gives a byte-identical
  netlist.
* Pins (commit 70467cc): south and north pins keep 1 um clear of the via stacks under
  every TopMetal1 stripe, which the M2.b marker beside ``scan_in[1]`` called for.
* Clock trees: a leaf group wider and taller than 150 um in sum is halved again. The
  second route had leaf groups up to 1,150 um across and six pins over the clock
  slew limit at typical. This route has 954 leaves and 1,111 own clock buffers.
* SRAM read data: 82 read-data nets with a load over 100 um from the pin get an
  ``sg13g2_buf_4`` beside it after placement.
* Eco stage: each corner reads its own copy of the extracted SPEF with the sign-off's
  capacitance scale (1.12 at slow, 0.88 at fast), placement estimates cover the nets
  that a repair changes, and a second round gives a stronger driver to each net that
  still misses a slew or capacitance limit once extracted (commit e4d3ad5).
* Eco_hold stage: ``sg13g2_dlygate4sd3_1`` in place of ``sg13g2_dlygate4sd1_1`` behind
  the sample inputs, and from commit f6c11b5 behind ``rst_rx_n`` too.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement and repair
     - 82 SRAM read-data buffers, worst setup +0.701 ns (ideal clocks)
   * - clock trees, balance and repair
     - 1,111 own buffers in 954 leaves; 2,133 hold buffers; setup +0.072 ns, hold
       +0.050 ns (placement parasitics)
   * - global route and repair
     - overflow 0, Metal2 to Metal5 at 22%; 654 SRAM antenna diodes; worst pair
       +0.014 ns (``clk_rx`` to ``clk_rx_d2``), hold +0.012 ns
   * - detailed route, antennas
     - 0 violations, 0 antenna nets
   * - eco, round 1
     - extracted before: setup -0.151 ns, hold -0.055 (slow) and -0.014 ns (fast); after
       29 cells and 61 nets routed again: setup +0.023 ns, hold +0.025 and +0.023 ns,
       5 slew and capacitance misses left
   * - eco, round 2
     - 4 long nets: 2 buffers resized to ``sg13g2_buf_4``, 2 added; one antenna net
       mended; no slew or capacitance miss left on our extraction
   * - eco_hold
     - 26 input delay cells, 1 hold buffer; hold +0.052 ns at fast; 38 cells added, 76
       nets routed again
   * - fill, GDS
     - 96,459 fill cells

The eco stage's second round is the one that the second route lacked. The resizer
judges a wire by the Steiner tree between its pins, so it found nothing to do on the
nets that detour around the bank rows. One was an ``sg13g2_o21ai_1`` driving a single
flip-flop 300 um away across a bank row, which came out at 170 fF with a 2.61 ns
slew against 2.51:

.. code-block:: text

   Net _063138_
    Wire capacitance: 0.17-0.17
    Driver pins  _143994_/Y output (sg13g2_o21ai_1) (312, 1336)
    Load pins    u_replay.capture_word[162]$_DFFE_PN0P_/D (309, 1037)

The fourth run
==============

The fourth run (``--out build/signoff/brx4``, commit d5dad2d) was stopped once its
fast checks had reported, since one of them called for another eco_hold line. It had
passed design, size, structure, bench, crossings, equiv, placement, grid, parasitics,
corners, coverage, macros, antenna, exceptions, constrained and sdc. ``electrical``
and ``clocks`` had nothing left under their pending rows (slew, capacitance and clock
slew at typical), and neither had the shift-mode hold row. New was a removal miss in
shift mode:

.. code-block:: text

   slack  removal/shift/fast_1p32V_m40C: -0.044454 ns, rst_rx_n to
          u_clkgen.u_reset_sync.stage1$_DFF_PN0_/RESET_B; 2 of 3803 endpoints
          (-0.021 ns at slow, -0.028 ns at typical)

It has the sample inputs' cause. In shift mode ``rst_rx_n`` counts from the mean clock
arrival (0.905 ns at fast), while the reset synchroniser hangs on the root gate's own
tree, which reaches it later. The eco_hold stage now puts the same delay cell behind
``rst_rx_n``. In func mode that input has a 7.353 ns bound without clock latency, so
the cell costs nothing there.

The project's own checks on that database passed: ``scripts/check_clocks.tcl``, the
keep-out and floorplan checks, and the scan shift simulation of the final netlist
through all eight chains (933 x 6, 932 and 599 flip-flops).

The fifth run
=============

The eco_hold stage ran again with the delay cell behind ``rst_rx_n`` (26 input delay
cells, one hold buffer, hold +0.052 ns at fast, 76 nets routed again, no antenna net),
and the final stage placed fill and wrote the GDS. The fifth run
(``signoff run signoff/brx.toml -j 8 --record --out build/signoff/brx5``, commit
dd7f38c) gave SIGNOFF OPEN: 27 checks passed, and the mutant bar, on the pending
list, is the only item open. It also wrote the run's main figures to ``runs/signoff.csv``.

.. code-block:: text

   passed      design, size, structure, bench, placement, crossings, antenna, grid, equiv,
               coverage (99.1% lines, 98.8% branches), macros, parasitics, electrical, corners,
               slack (42 of 42), constrained, exceptions, clocks, sdc, power (37.42 mW),
               routing, ir (0.19% VDD, 0.12% VSS), lvs, gatesim, rtl, drc (862 rules, no
               marker), goals
   open        mutants: 25 of 30 (at least 26), control 15 of 20
   figures     58,674 placed cells, 987,358 um2, utilisation 63.9%, wire length 2.37 m,
               setup +0.023 ns, hold +0.030 ns

Setup and hold pass in both modes at every corner. The worst setup path is the replay
line's capture into ``rep_q`` at slow (+0.023 ns, ``excerpts/route-third-signoff-setup.txt``),
and the worst hold path an input of the preamble buffer at fast (+0.030 ns,
``excerpts/route-third-signoff-hold.txt``). The congestion map of the global route is
in ``excerpts/route-third-signoff-congestion.txt`` (no overflow, Metal2 at 56%).

The project's own checks on this database pass: the clock trees (below and in
``excerpts/route-third-signoff-clocks.txt``), the keep-out and floorplan checks, the
scan shift simulation of the final netlist through all eight chains (933 x 6, 932 and
599 flip-flops, every bit compared) and the four-state simulation of the RTL.

.. code-block:: text

   clk_rx skew (1328 registers)                      0.389 ns  limit  0.60  met
   clk_rx insertion delay                            2.359 ns  limit  2.70  met
   clk_rx_d2 skew (3052 registers)                   0.496 ns  limit  0.60  met
   clk_rx_d2 insertion delay, divider included       2.289 ns  limit  3.00  met
   clk_rx_d4 skew (2152 registers)                   0.176 ns  limit  0.60  met
   clk_rx_d4 insertion delay, divider included       2.195 ns  limit  3.00  met
   hclk skew (599 registers)                         0.057 ns  limit  0.60  met
   skew at the crossings (3498 register pairs)       0.529 ns  limit  0.60  met

.. list-table:: Against the third run of the second route
   :header-rows: 1

   * - Figure
     - Second route, third run
     - Third route, fifth run
   * - worst setup (func, slow)
     - +0.159 ns
     - +0.023 ns
   * - worst hold
     - -0.018 ns (shift, fast)
     - +0.030 ns (func, fast)
   * - slew and capacitance misses
     - 18 and 10 pins
     - none
   * - clock slew at typical
     - 211.8 ps at 6 pins
     - within 150 ps
   * - DRC markers
     - 1 (M2.b)
     - none
   * - power, IR drop
     - 35.85 mW, 0.17%
     - 37.42 mW, 0.19%
   * - cells, utilisation
     - 58,676, 63.7%
     - 58,674, 63.9%

Still open
==========

The mutant bar: 25 of 30 against 26 (control 15 of 20 passes). Of the five survivors,
the estimator's period bit in its idle state was proved equivalent by the sign-off
tool on the RTL before commit 37f9abd and is undecided within the proof's time limit
on this one, so it counts as a survivor. The others are listed with their reasons in
``signoff/pending``.

The setup margin at slow is thin (+0.023 ns on the replay capture). The eco stage
does not yet repair setup in its second round, which runs only for slew and
capacitance misses.
