===============================
Second route and full sign-off
===============================

The design was rebuilt from synthesis with the changes that the first routed run called
for, taken to GDS, and judged by a whole ``signoff run signoff/brx.toml`` (about an
hour on 8 jobs, most of it in DRC). Its failures led to one more ECO stage on the routed database and
a third full run, which closes this record.

What changed since the first route
==================================

* RTL (commit 10b632f): the derotator's trigger keeps its two fixed low bits out of the
  register, and synthesis runs with ``-nordff``, so the netlist keeps the sine and
  reference tables' address registers. The ``rtl`` check had found 49 registers whose
  next states differed from the RTL.
* Clock trees (commit 11b6962): the rx family's trees are built by our own stage with
  up to eight branches at every level, then balanced branch by branch
  (``clock-insertion.rst``).
* Global route repairs with 30% slew and capacitance margins.
* A new eco stage repairs on extracted parasitics and routes again only the nets that
  changed (commit 0333eaa).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis, placement and repair
     - 43,777 instances at the floorplan, placed worst setup +0.765 ns (ideal clocks)
   * - clock trees, balance and repair
     - 957 own buffers and 330 balance buffers; setup +0.013 ns, hold +0.050 ns
       (placement parasitics, 1,964 hold buffers)
   * - global route and repair
     - overflow 0; worst pair -0.178 ns (clk_rx to clk_rx_d2, 2 endpoints), hold -0.146 ns
   * - detailed route, antennas
     - 0 violations, 0 antenna nets
   * - eco
     - extracted before: setup -0.014, hold -0.283 (slow) and -0.126 ns (fast);
       after: setup +0.124, hold +0.027 and +0.012 ns, 52 cells added, 104 nets routed
       again
   * - fill, GDS
     - 96,691 fill cells

Sign-off of the eco database
============================

Verdict SIGNOFF FAIL. Passed: lock, design, size, structure, bench, equiv, parasitics,
corners, placement, coverage, grid, constrained, exceptions, sdc, macros, power,
routing, ir, lvs, gatesim, and ``rtl`` itself, which now finds every register equal
to the RTL (only its two pending rows were left over). Setup passes in both modes at
every corner.

.. code-block:: text

   crossings   synchroniser/u_ahb.config_request: stage 1 of 2 (u_ahb.u_sync_status_request.stage1)
               must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7]
   slack       hold/func/fast_1p32V_m40C: -0.124 ns, u_replay.write_row[23] to u_ram_5 A_ADDR[7];
               11 of 14646 endpoints
               hold/func/typ_1p20V_25C: -0.048 ns, the same endpoint; 2 endpoints
               hold/shift/slow_1p08V_125C: -0.052 ns, rx_q[1] to u_in.sample_q[1]; 2 endpoints
               hold/shift/typ_1p20V_25C: -0.076 ns, rx_q[0] to u_in.sample_q[0]; 4 endpoints
   electrical  slew/func/slow: 18 pins, worst 3.567 ns (at most 2.507), all on the net of fanout19137
               capacitance/func/slow: 10 pins, worst fanout19137/X 557.5 fF (at most 300)
   clocks      slew/func/typ: 211.8 ps (at most 150) at u_replay.next_select[0]; 6 of 7131 pins
   mutants     25 of 30 (at least 26), control 15 of 20

Three causes stood behind these:

* The hclk chain ended on a synchroniser's first stage. The chain order paired a first
  stage only with a register named ``stage2``, and synthesis names the second stage of
  ``brx_sync`` after its output ``q``. ``flow/scripts/chains.tcl`` now pairs both
  names and stops if a chain would still end on a first stage (commit 7642127).
* The clock tree stage named each buffer's output net after the buffer. The SPEF reader
  then found neither the net nor its pins (STA-1650, STA-1652), so the eco stage timed
  all 954 of those clock nets without parasitics. With the sign-off tool's parasitics,
  ``clkbuf_leaf_69_u_replay`` reaches the SRAM clock pin 0.126 ns late with a 0.32 ns
  slew, which the eco stage never saw. Its hold figures above are therefore too
  optimistic, and the final stage had to rename the nets before the sign-off tool's
  Verilog reader would take the netlist. New trees name their nets ``clknet_*``.
* The eco stage's repair buffer fanout19137 was sized on a net without parasitics and
  came out 557 fF long.

The sample inputs' hold miss in shift mode comes from the port budgets, which count
from the mean clock arrival, while ``u_in``'s input registers hang on the root gate's
own tree, about 0.4 ns later.

The eco_hold stage and the third run
====================================

The eco_hold stage (``flow/scripts/eco_hold.tcl``, commit 065f42c) works on the eco
database in a session with the fast corner alone. It renamed the 954 clock nets and
extracted again, then found hold at -0.170 ns on 26 endpoints and repaired it to
+0.051 ns with 24 buffers. It moved ``u_ahb.u_sync_status_request.stage1`` from the
end of the hclk chain to its head and put a ``sg13g2_dlygate4sd1_1`` behind each of the
25 sample inputs. 101 nets were routed again, and one antenna round left no antenna
net. The final stage then placed fill and wrote the GDS of this database.

The third full run (``--out build/signoff/brx3``) gave SIGNOFF FAIL: 24 checks passed, ``slack`` failed on one item, and
``mutants``, ``drc``, ``clocks``, ``electrical`` and ``record`` stayed open on pending rows.
The shift-mode hold row joined the pending list while the run was going, after the
``slack`` check had read it, so that item counts as failed here.

.. code-block:: text

   slack       hold/shift/fast_1p32V_m40C: -0.018 ns, rx_q[0] to u_in.sample_q[0]; 2 of 14644 endpoints
   electrical  slew/func/slow: 18 pins, worst 3.558 ns (at most 2.507), the net of fanout19137
               capacitance/func/slow: 10 pins, worst fanout19137/X 556.2 fF (at most 300)
   clocks      slew/func/typ: 211.8 ps (at most 150) at u_replay.next_select[0]; 6 of 7131 pins
   drc         rule/M2.b: 1 marker at (1148.53, 0.10), the same as in the first and second runs
   mutants     25 of 30 (at least 26), control 15 of 20
   figures     power 35.85 mW, ir_drop 0.17%, wire length 2.40 m, 58,676 cells, utilisation 63.7%

``crossings`` and ``antenna`` pass now, and every hold check passes except the one in
shift mode at fast, where the delay cell is 0.018 ns short.

The project's own checks on this database: ``scripts/check_clocks.tcl`` passes every
target (below), ``scripts/check_keepout.tcl`` passes, and the scan shift simulation of
the final netlist shifts all eight chains (933, 933, 933, 933, 933, 933, 932 and 599
flip-flops) with every bit compared. The four-state simulation of the RTL passes.

.. code-block:: text

   clk_rx skew (1328 registers)                      0.381 ns  limit  0.60  met
   clk_rx insertion delay                            2.390 ns  limit  2.70  met
   clk_rx_d2 skew (3052 registers)                   0.530 ns  limit  0.60  met
   clk_rx_d2 insertion delay, divider included       2.316 ns  limit  3.00  met
   clk_rx_d4 skew (2152 registers)                   0.191 ns  limit  0.60  met
   clk_rx_d4 insertion delay, divider included       2.257 ns  limit  3.00  met
   hclk skew (599 registers)                         0.158 ns  limit  0.60  met
   skew at the crossings (3478 register pairs)       0.415 ns  limit  0.60  met

The worst setup path of the third run (func, slow, +0.159 ns) and its worst hold path
(shift, fast) are in ``excerpts/route-second-signoff-setup.txt`` and
``excerpts/route-second-signoff-hold.txt``, the clock figures in
``excerpts/route-second-signoff-clocks.txt`` and the global route's congestion (no
overflow, Metal2 at 55%) in ``excerpts/route-second-signoff-congestion.txt``.

What the rebuild will change
============================

The committed flow no longer makes this exact database. Since it was built, the chain
order pairs the ``q`` second stages (commit 7642127) and the tree stage names its nets
``clknet_*`` (commit 065f42c), so a rebuild starts again from the chains stage, and the
eco_hold stage's chain move and net renaming find nothing to do there. Not yet done:
the eco stage sizes its new buffers on nets without parasitics (the fanout19137 net),
the tree stage groups sinks by count and not by span (the clock-slew pins), and hold in
shift mode is repaired only through the delay cells.
