=====================================
Clock check on the final database
=====================================

``scripts/check_clocks.tcl`` judged the crossings among ``clk_rx``, ``clk_rx_d2``
and ``clk_rx_d4`` from one timing path per endpoint, the worst by slack. Into most
capturing registers that path started at the rx reset synchroniser, so the other
registers that launch into them were never measured. It also left the SRAM clock
pins out of skew, insertion delay and the crossings, counted the register pairs it
skipped without naming them, and read an extraction without the sign-off's
capacitance scale.

The check now measures each crossing as a whole. Its launch set is every register
and SRAM clock pin of the launching clock in the fan-in of the crossing's endpoints,
and its capture set is the clock pin behind each endpoint. The figure is the larger
of latest capture less earliest launch and latest launch less earliest capture, which
bounds every pair that STA times across it. Data, reset (recovery) and clock gate
enables are listed apart. The SRAM clock pins are sinks like the registers. We
extract as ``flow/scripts/extract.tcl`` does and scale wire capacitance by 1.12 at
slow (0.88 at fast). Whatever the check cannot measure is printed and fails it.

We ran it at commit a23c4a5 on a copy of the final database of the fifth run in
"Third route and full sign-off" (commit dd7f38c), with
``make check-clocks FLOW_THREADS=3``. It passed in 57 s of wall time.

.. code-block:: text

   clock       pins SRAM earliest   latest   skew limit        insertion limit
   clk_rx      1344   16    2.007    2.377  0.370  0.60 met        2.377  2.70 met
   clk_rx_d2   3054    2    1.839    2.331  0.492  0.60 met        2.331  3.00 met
   clk_rx_d4   2152    0    2.057    2.236  0.179  0.60 met        2.236  3.00 met
   hclk         599    0    1.099    1.158  0.059  0.60 met
   crossing               kind  launch earliest   latest capture earliest   latest   skew limit
   clk_rx > clk_rx_d2     data     290    2.008    2.377     287    1.905    2.328  0.471  0.60 met, and 2 input ports
   clk_rx > clk_rx_d2     reset      1    2.350    2.350    1430    1.839    2.331  0.511  0.60 met
   clk_rx > clk_rx_d4     data      22    2.016    2.353      26    2.131    2.203  0.222  0.60 met, and 4 input ports
   clk_rx > clk_rx_d4     reset      1    2.350    2.350     912    2.091    2.236  0.259  0.60 met
   clk_rx_d2 > clk_rx     data     212    1.896    2.321     191    2.012    2.359  0.462  0.60 met
   clk_rx_d2 > clk_rx     gate       2    2.220    2.220       2    0.705    0.708  1.515     -  shown only
   clk_rx_d2 > clk_rx_d4  data     308    1.839    2.330     290    2.091    2.206  0.367  0.60 met
   clk_rx_d2 > clk_rx_d4  gate       1    2.220    2.220       3    0.736    0.750  1.484     -  shown only
   clk_rx_d4 > clk_rx     data      22    2.132    2.204      22    2.015    2.353  0.221  0.60 met
   clk_rx_d4 > clk_rx_d2  data     169    2.102    2.206     192    1.849    2.330  0.356  0.60 met

The SRAM clock pins sit between 2.042 and 2.278 ns, inside their clocks' spans, and
none of them takes part in a crossing. In a separate OpenROAD session we listed the
paths of every crossing with ``find_timing_paths`` (up to 200 per endpoint), and none
of them started or ended at a register outside the sets.

.. list-table::
   :header-rows: 1

   * - Figure at slow (ns)
     - Before, one path per endpoint, no scale
     - After
   * - skew, ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``
     - 0.389 / 0.496 / 0.176 / 0.057
     - 0.370 / 0.492 / 0.179 / 0.059
   * - insertion, ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4``
     - 2.359 / 2.289 / 2.195
     - 2.377 / 2.331 / 2.236
   * - worst crossing, data / reset
     - 0.529 (reset synchroniser only)
     - 0.471 / 0.511

At fast (``FLOW_CLOCKS_CORNER=fast``, for information) the skews are 0.224, 0.202,
0.071 and 0.040 ns and the worst crossing 0.199 ns.

Not held to the 0.6 ns limit
============================

The enables of the ``u_derot``, ``u_replay``, ``u_trellis``, ``u_sync`` and
``u_cdc`` write clock gates come from ``clk_rx_d2`` registers. A gate's clock pin
stands at the head of its unit's tree, 1.3 to 1.6 ns ahead of the registers, so these
crossings are printed but not judged. The sign-off times each enable with those
arrivals. The scan inputs that reach ``clk_rx_d2`` and ``clk_rx_d4`` flops count
from the mean arrival, and the sign-off judges their port skew.

Faults
======

``make check-clocks-fault`` (171 s) fails the check three ways:

.. code-block:: text

   fault: clkbuf_leaf_52_u_gate_root_registers on clk_rx made 20 times slower
   clk_rx      1344   16    2.007    4.384  2.377  0.60 MISSED     4.384  2.70 MISSED
   fault: sg13g2_dlygate4sd3_1 in front of u_detect.u_ram_pre.u_macro/A_CLK
   clk_rx_d2   3054    2    1.839    2.604  0.766  0.60 MISSED     2.604  3.00 met
   fault: sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1 in front of u_sync.sync_word[61]$_DFF_P_/CLK
   clk_rx_d2 > clk_rx_d4  data     308    1.839    2.330     290    2.090    2.549  0.710  0.60 MISSED

The old check left the SRAM clock pins out, so it had no figure for the second
case. In the last case ``clk_rx_d4`` stays within its own skew limit (0.492 ns) and
only the crossing misses.
