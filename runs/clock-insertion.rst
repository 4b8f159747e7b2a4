=======================
Clock insertion delay
=======================

The first routed run missed the insertion-delay targets (clk_rx 3.36 ns against 2.7,
clk_rx_d2 3.37 and clk_rx_d4 3.25 ns against 3.0, divider included). We rebuilt the
placed database of commit 97ea88b and tried four changes to the clock tree stage,
each judged with ``scripts/check_clocks.tcl`` after the stage that balances the trees
and before timing repair (slow corner, placement parasitics). The first three kept the
tree builder for the rx family and missed. The fourth builds the rx family's trees with
our own stage and meets every target with margin.

Where the delay goes
====================

The latest clk_rx register of the unchanged stage (``u_replay.write_word[134]``) sits
at 3.55 ns. Its clock passes the port and the trunk buffer (0.57 ns), five delay
buffers that the tree builder put ahead of the root gate (0.51 ns), the root gate
(0.38 ns), eight more delay buffers ahead of the buffer that feeds the ungated
registers of ``clk_rx_root`` (0.80 ns), then five tree levels and a leaf.

.. code-block:: text

     2    0.16    0.23    0.32    0.32 ^ clk_rx (in)
     2    0.04    0.05    0.25    0.57 ^ clkbuf_0_clk_rx/X (sg13g2_buf_16)
     1    0.02    0.03    0.12    0.68 ^ delaybuf_34_clk_rx/X (sg13g2_buf_16)
     ...  four more delay buffers of 0.10 ns
     2    0.06    0.35    0.38    1.56 ^ u_clkgen.u_gate_root.u_icg/GCLK (sg13g2_slgcp_1)
     1    0.02    0.05    0.24    1.80 ^ delaybuf_4_clk_rx/X (sg13g2_buf_16)
     ...  seven more delay buffers of 0.10 ns
     6    0.06    0.05    0.25    3.54 ^ clkbuf_leaf_14_clk_rx_root_regs/X (sg13g2_buf_16)

The tree builder counts each unit gate as a sink with the delay of its own tree behind
it and pads every other branch to the slowest gate's tree. The slowest is
``u_detect.clk_unit``: 1,755 registers spread over 1,830 by 556 um, which the binary
H-tree reaches in eight levels from 225 leaf clusters.

Trials
======

.. list-table::
   :header-rows: 1

   * - Change to the tree stage
     - clk_rx insertion (ns)
     - d2 / d4 insertion (ns)
     - clk_rx skew (ns)
     - Outcome
   * - none (the routed run's stage)
     - 3.55
     - 3.90 / 3.64
     - 0.42
     - reference
   * - ``-delay_buffer_derate 0`` and ``0.5``
     - 3.55
     - 3.90 / 3.64
     - 0.42
     - no change: the derate governs macro latency, not the gates' padding
   * - ``-no_insertion_delay`` (also with ``-sink_clustering_levels 2``)
     - 3.57
     - 3.82 / 3.13
     - 2.94
     - unit gates hang on leaves of the root gate's tree, five levels down
   * - unit gates beside their root gates, root registers on a buffer of their own,
       trees only below them (``-clk_nets``), then buffers to balance the trees
     - 4.24
     - 4.48 / 4.22
     - 3.70
     - tree means before balancing 2.0 to 3.3 ns, detect's tree still the slowest;
       the balancing buffers overshot
   * - own trees with up to eight branches a level below every gate, a buffer after
       each gate, then delay buffers in front of each branch below a tree's head
     - 2.63
     - 2.67 / 2.75
     - 0.43
     - every target met; skew within d2 0.15, d4 0.23, at crossings 0.27 ns

The d2 and d4 figures include the buffers that the balancing stage puts after the d2
and d4 gates to follow clk_rx's mean arrival (10 and 12 in the first two rows).

Own trees
=========

Every trial with the tree builder ends at the depth of the large unit trees, since its
H-tree branches in two at every level. The new stage (``flow/scripts/cts.tcl``) leaves
hclk to the tree builder and builds the rx family itself. Each unit gate gets a
``sg13g2_buf_16`` at its output, and its registers and SRAM clock pins are split along
the longer side of their box into groups of eight, each group under a buffer at its
centroid, level by level until one buffer is left. detect's 1,755 registers now sit four
buffers below the gate's buffer instead of eight. The root gates' own registers and the
phase counter get trees of their own beside the unit gates.

The balancing stage (``flow/scripts/clock_balance.tcl``) then takes each branch below a
tree's head, 52 in all, and puts ``sg13g2_buf_8`` delay buffers in front of the early
ones until every branch's mean arrival is within 0.06 ns of the latest (2.47 ns). That
took 330 buffers in nine rounds. It also removed the intra-tree spread of up to 0.5 ns that
the first version, which balanced whole trees, left in clk_rx (skew 0.58 ns).

.. code-block:: text

   clk_rx skew (1339 registers)                      0.432 ns  limit  0.60  met
   clk_rx insertion delay                            2.627 ns  limit  2.70  met
   clk_rx_d2 skew (3056 registers)                   0.150 ns  limit  0.60  met
   clk_rx_d2 insertion delay, divider included       2.674 ns  limit  3.00  met
   clk_rx_d4 skew (2152 registers)                   0.227 ns  limit  0.60  met
   clk_rx_d4 insertion delay, divider included       2.754 ns  limit  3.00  met
   hclk skew (599 registers)                         0.082 ns  limit  0.60  met
   skew at the crossings (3469 register pairs)       0.274 ns  limit  0.60  met

These are estimates on placement parasitics; the routed figures follow in the next
full run's record.
