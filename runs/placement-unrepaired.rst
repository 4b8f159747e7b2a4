===============================
First placement, without repair
===============================

The flow's first pass through detailed placement (commit 47a6a1a, span 4) had no
buffering or timing repair, only the ABC buffers stripped at the floorplan. It
decided two things: that the placement stages need repair before their timing means
anything, and that one RTL path was wrong whatever the repair.

Die 1,901.76 x 1,519.56 um, 54.0% utilisation at the floorplan, 58.6% placed, 47,805
cells. Slow corner, ideal clocks, placement parasitics:

.. code-block:: text

   launch     capture      WNS (ns)   TNS (ns)
   clk_rx     clk_rx         -4.379    -98.422
   clk_rx     clk_rx_d2      -2.109    -51.403
   clk_rx     clk_rx_d4      -0.655    -10.149
   clk_rx_d2  clk_rx_d4      -4.055  -1690.981
   hclk       hclk            3.407      0.000
   Hold, all clocks, fast corner: worst -0.639 ns

The clk_rx misses (the 32-bit sample counter, the reset tree into clk_rx_d4) were
unbuffered fan-outs, which repair_design and repair_timing then removed. The
clk_rx_d2 to clk_rx_d4 misses were a real RTL path: the framer's sync-word match read
``u_detect``'s held configuration registers and drove the FIFO storage through the
admission logic, all against the one clk_rx period that every crossing in the rx
family gets. The framer now copies its configuration and estimates into clk_rx_d4
registers first (commit aef7656).
