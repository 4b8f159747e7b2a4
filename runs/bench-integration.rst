======================================
First top-level bench on the whole RTL
======================================

The self-checking bench (seven runs) was run through ``signoff run signoff/brx.toml
--only bench`` as soon as every unit had landed. The first run passed none of the
seven. Each cause was found with a debug build of the same bench that prints the
sequencer's states, the estimates, the first decided bits and the FIFO writes
(not kept).

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - No burst delivered; the receiver took the configuration as all zeros
       (threshold 0, sync limit 0) and fired on noise.
     - Both resets were low from time zero. Verilator starts two-state, so there was
       no falling edge, and registers whose clock gate is closed during reset (the
       AHB configuration registers) never took their reset values.
     - The bench drops both resets after time zero.
   * - Descriptors one raw sample off the model's.
     - The bench placed file sample 0 at design index 14; the design's input
       counter gives 15.
     - Bench and model use the design's figure (15, and 64 once the bench applied two
       resets at power-up); the model's descriptors then equal the design's word for
       word.
   * - ``u_derot.a_index_step`` fired at a burst's end.
     - The replay clock stops with ``est_valid`` while the derotator still flushes.
     - The check ends with ``est_valid``.
   * - ``u_replay.a_capture_spacing`` fired after an rx reset.
     - ``$past`` reaches across the asynchronous reset.
     - The check waits two cycles after reset.
   * - Assertions fired during scan shift (dividers run).
     - Without chains in the RTL, shift runs the units on garbage.
     - Unit assertions are off while ``scan_en`` is high.
   * - Resets run: a descriptor said eight words, its packet had two.
     - An rx reset cleared the FIFO mid-packet after the descriptor had left.
     - The FIFOs now stay whole across an rx reset and are drained first.

After the fixes, at commit aef7656, all seven runs pass in 11 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        11 of 11 items passed, 11 s
   figures: bench_latency_cycles=2326 bench_bits_per_d4_cycle=1

The longest sample-to-word latency is 2,326 clk_rx cycles against the limit of 2,400,
and every bit of the sustained workload gets through (1.0 bit per clk_rx_d4 cycle).
