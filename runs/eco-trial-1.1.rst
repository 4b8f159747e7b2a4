==================================================
Metal-only ECO trial with the spare cells (1.1)
==================================================

The spare-cell finding of the design review (V3) left one question open: whether a
metal-only change made with the spare groups passes the antenna rules, since every
free site holds decap or fill and the flow's antenna repair places new diodes. This
run answers it for three small edits on a copy of release 1.1's final database. The
release itself is unchanged: the trial reads ``build/flow/final.odb`` and writes only
under ``build/eco-trial/``.

What was run
============

The flow was rebuilt from an empty build folder at commit dbe044a, whose flow inputs
equal release 1.1's (commit 4b3af86; only records changed between them), with
``make flow-final`` at six threads in 2 h 32 min, beside a CI dry run of the same
commit (passed in 19 min 42 s). With the scripts of commit 6a1cf4e:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make eco-trial`` (six threads)
     - 26 min 42 s, of which about 20 min is the detailed router's pass over the
       whole design
     - three edits, 10 nets routed again, no router violation left, no antenna
       break, no diode needed; GDS streamed by the flow's own rule
   * - ``make eco-trial-signoff``: ``signoff run`` on the trial with
       ``--only frozen,equiv,structure,crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 8``,
       then ``check-keepout``, ``check-gds-outline``, ``check-clocks`` and the paths
       through the edits
     - 63 min 33 s (the sign-off's DRC 3,524 s)
     - SIGNOFF PARTIAL, as ``--only`` gives: all 19 checks run passed; every own check
       passed

The excerpts are in ``runs/excerpts/eco-trial-1.1.txt``. The trial's procedures later
moved to ``eco/load.tcl``, ``eco/checks.mk`` and ``eco/paths.tcl`` (commit edd7585),
to be shared with the ID version 2 ECO. ``make eco-trial`` run again with them gave the
same final DEF, netlist and summary as before, and ``make eco-trial-signoff`` run
again at commit 24b9f5c (72 min 19 s) gave the same result: all 19 sign-off checks run
passed, and the keep-out, outline and clock checks and the path report, now from the
shared files, passed.

The edits
=========

``eco/trial/eco_trial.tcl`` picks, among the 1,407 pairs of ``clk_rx_d2`` or
``clk_rx_d4`` registers in which one register's Q drives the next one's D directly
(synchronisers, the clock generator and the spare flip-flops left out), a spare group
of the same clock and a pair for each edit, and puts spare cells between the Q net and
the D pin. Each spare input leaves its tie net; nothing else is touched.

.. list-table::
   :header-rows: 1

   * - Edit
     - Group and cells
     - Register pair (``u_detect.u_correlator``)
     - Distance from the group
     - Routed length of the edited nets
   * - buffer, nearest pair
     - c1r0 (``clk_rx_d2``), ``buf_0``
     - ``line_q[20][2]`` to ``line_q[21][2]``
     - 4.7 and 9.6 um
     - 34.3 um (Q net), 5.9 um
   * - inverter pair, next nearest
     - c0r0 (``clk_rx_d2``), ``inv_0``, ``inv_1``
     - ``line_i[1][3]`` to ``line_i[2][3]``
     - 3.8 and 11.0 um
     - 42.3 um (Q net), 28.6 and 32.4 um
   * - delay cell, both registers as far from the group as 260 um allows
     - c0r1 (``clk_rx_d2``), ``delay_0``
     - ``line_q[17][0]`` to ``line_q[18][0]``
     - 259.3 and 258.2 um
     - 286.2 um (Q net: 154 um Metal2, 132 um Metal3), 251.1 um (108 um Metal3,
       140 um Metal4)

The delay edit is the case that the review feared: a 286 um Metal2 and Metal3 route
into a spare cell's input and a 251 um route into a flip-flop's D pin. The checker
found no break on any ECO net, and none in the whole design, so the groups' diodes
stayed unconnected. The script's mending step, which connects a group's free diode to
a net that breaks a rule and routes it again, therefore did not act in this run.
A first version of the script, run on the antenna stage's database of the same build
with a pair 442 um from its group, found no break either; that version and run are not
kept.

Results
=======

- ``frozen``, against the released final database: ports, pins, pin order, outline,
  placement, base layers (fill included), logic and clock trees unchanged; 0 cells
  added, removed, resized or moved; 14 nets rerouted (the 10 whose pins changed and 4
  neighbours that the router rewired). The sign-off counts the buffer, the inverter
  pair and the delay cell as no change of logic, and ``equiv`` proves the final netlist
  equal to the synthesised one.
- ``drc`` (the kit's deck), ``lvs``, ``routing`` and ``antenna`` pass; the keep-out
  holds no Metal5 of the block, and every GDS shape lies inside the outline.
- Timing: setup +0.047 ns and hold +0.051 ns at the sign-off's worst, the release's
  figures, on paths the edits do not touch. Through the edits, setup slack at slow is
  12.481 ns (delay cell) and 13.406 to 13.415 ns, hold slack at fast 0.552 ns (delay
  cell) and 0.217 to 0.221 ns. The 286 um Q net carries 0.044 pF with a 0.237 ns slew
  at slow. Skew and insertion delay are the release's (``clk_rx`` 0.473 ns, 2.584 ns),
  since the trees are untouched.

Not run, and what the trial does not show
=========================================

- The edits keep the function. No NAND2, NOR2, mux or spare flip-flop was used, so a
  functional change, its equivalence against changed RTL, and a spare flip-flop taken
  off its tie with the chains still whole were not tried.
- The diode mending was not exercised, since nothing broke a rule; that a spare diode
  mends a real break is not shown.
- ``power``, ``ir``, ``gatesim``, ``rtl`` and the function checks were not run on the
  trial: four added gates on ``clk_rx_d2`` data are left out of the power figure.
- Each plain detailed route over the whole design costs about 20 minutes at six
  threads, however small the change, so a real ECO with several rounds of antenna
  mending should plan for that per round.
