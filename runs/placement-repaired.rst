========================================================
Placement with repair, timing-driven, and the clock tree
========================================================

The placement stages gained ``repair_design``, ``repair_tie_fanout``, timing-driven
global placement and a ``repair_timing`` stage, and the clock generator's root gates
were placed at the plan's point (0.45 W, 0.5 H). Two faults hid behind the first
placement's figures: one tie cell drove ``hreadyout`` and 3,964 other pins, and
``repair_design`` skipped ``scan_en`` under the functional case analysis, so one
buffer drove 7,143 scan-enable pins with an 80 ns slew. Each load now has its own tie
cell, and the case analysis is lifted while the design is repaired.

Placed, slow corner, ideal clocks, placement parasitics, commit aef7656 (span 3):

.. code-block:: text

   launch     capture     WNS (ns)   TNS (ns) endpoints   failing    target verdict
   clk_rx     clk_rx         0.064      0.000      3680         0    -0.368 met
   clk_rx     clk_rx_d2      0.194      0.000      1729         0    -0.368 met
   clk_rx     clk_rx_d4      2.551      0.000       953         0    -0.368 met
   clk_rx_d2  clk_rx         1.151      0.000       205         0    -0.368 met
   clk_rx_d2  clk_rx_d2      1.267      0.000      5714         0    -0.735 met
   clk_rx_d2  clk_rx_d4      4.235      0.000       375         0    -0.368 met
   clk_rx_d4  clk_rx         2.283      0.000        42         0    -0.368 met
   clk_rx_d4  clk_rx_d2      1.467      0.000       236         0    -0.368 met
   clk_rx_d4  clk_rx_d4     16.174      0.000      3880         0    -1.471 met
   hclk       hclk           4.511      0.000      1882         0    -1.000 met
   Hold, all clocks, fast corner: worst -0.646 ns

Every pair meets the target of the placed stage in both modes (shift: every pair
above +17.9 ns). Before ``repair_timing``, timing-driven placement gave -0.23 ns
against -4.57 ns without it.

The clock tree (``make flow-cts``, outside CI) first put 32 buffers, 3.3 ns, in front of
the clk_rx_d2 root gate, because the tree builder balanced the divided clocks as
separate trees; the divided clocks arrived 2.3 ns after clk_rx. The flow now builds the
tree with the divided clocks removed, reattaches the SRAM clock pins to nearby tree
nets, and balances the divided trees' mean arrival to clk_rx's:

.. code-block:: text

   clock      registers     min (ns)    mean (ns)     max (ns)  skew (ns)
   hclk             599        1.102        1.190        1.233      0.131
   clk_rx_d2       3039        3.062        3.238        3.558      0.496
   clk_rx_d4       2152        3.091        3.194        3.237      0.146
   clk_rx          1344        3.064        3.207        3.541      0.477
   rx family       6535        3.062        3.217        3.558      0.496

Skew is within 0.6 ns inside each clock and across the family. Insertion delay is about
3.5 ns, against 2.7 ns for clk_rx and 3.0 ns for the divided clocks: the replay banks'
branch spans both bank columns. After the tree and its repair the worst pair is
-0.011 ns (clk_rx to clk_rx_d2, two endpoints), hold -0.021 ns. Global route on this
database overflowed (758 in total, along the west bank column), so no detailed
route was started.
