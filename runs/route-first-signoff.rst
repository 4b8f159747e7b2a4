======================================
First route to GDS and full sign-off
======================================

The RTL at commit 761f283 was rebuilt from synthesis and taken through the clock
tree, global route, detailed route, an antenna stage, fill and stream-out, then
through one whole ``signoff run signoff/brx.toml`` (56 minutes on 3 cores).

Global route overflow
=====================

With the bank columns flush with the die edges, each bank channel could be left
only through its mouth on the central gap. The placer counts wire length straight
across the SRAMs, so logic that it put in channel B (the derotator's sine-table
registers among it) tried to route across bank row 4, which has no vertical
capacity. All 758 overflow sat in gcells over the banks. Each bank column now stands
50 um in from its die edge, with placement blockages over the corridors, so every
channel has a second exit and the corridors carry routes around the bank block. The
central gap shrinks from 497 to 397 um. Three other ideas were judged at global route
and dropped: holding the channel's own cells in place during placement (overflow
26,102), moving them in after placement (21,511), and placement fences (the placer
diverged, GPL-0305).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (6 threads)
     - Result
   * - synthesis to clock tree and its repair
     - about 8 min
     - setup -0.073 ns, hold +0.049 ns (placement parasitics)
   * - global route and repair
     - about 4 min
     - overflow 0; worst pair -0.043 ns (clk_rx to clk_rx_d2, 2 endpoints), hold -0.001 ns
   * - detailed route
     - about 26 min
     - 10,583, 1,736, 1,318, 29, 0 violations
   * - antennas
     - about 9 min
     - antenna nets 2 to 0
   * - fill and GDS
     - about 1 min
     - 95,552 plain fill cells, GDS 61 MB

Sign-off
========

The run used the final database from before the antenna stage existed. Verdict
SIGNOFF FAIL. Passed: lock, design, bench, coverage, gatesim, size, equiv, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics, sdc,
constrained, exceptions, goals. Mutants open (25 of 30).

.. code-block:: text

   slack       setup/func/slow_1p08V_125C: -0.7559 ns, u_replay.capture_loaded[2] to u_replay.rep_q[2]; 3 of 14711 endpoints
               hold/func/fast_1p32V_m40C: -0.007184 ns, u_replay.write_row[2] to u_replay.u_ram_7.u_macro/A_ADDR[2]; 1 endpoint
   electrical  slew/func/slow_1p08V_125C: 49 pins over, worst 3.069 ns (at most 2.507)
               capacitance/func/slow_1p08V_125C: 21 pins over, worst u_replay.next_read_row[1] 481.6 fF (at most 300)
   clocks      slew/func/typ_1p20V_25C: 227.73 ps (at most 150), u_replay.capture_word[112]/CLK; 39 of 7146 pins
   antenna     nets: 2 nets, ratios 214.44 and 348 (at most 200)
   drc         rule/M2.b: 1 marker at (1148.53, 0.10)
   structure   constant_output: hreadyout, hresp; unread_input: haddr[1:0], hburst, hprot and others
   rtl         registers: 49 of 7243 registers' next states differ from the RTL (u_derot)
   figures     power 39.46 mW at slow on the workload, ir_drop 0.21%, wire length 2.44 m, 59,353 cells,
               utilisation 64.3%

The slack, electrical and clock-slew misses share one cause: the long nets of
``u_replay`` (the next read row shared by all eight banks, the capture selects, the
capture registers' clock leaves in the channels), which the global-route estimate
put within limits and which exceed them once extracted. A repair stage on extracted
parasitics was tried and dropped for lack of time: the timer did not see the
extraction without a SPEF write and read, and the incremental detailed route stopped
on DRT-1010 at the SRAM pins. The structure items were answered with ``[[allow]]``
entries (the AHB slave's fixed OKAY response and the AHB inputs that a zero-wait,
word-only slave does not read), after which ``--only structure`` passes. The antenna
stage clears the two nets in the router's own check; the sign-off check has not been
run on it. The DRC marker and the ``rtl`` register differences were not investigated.

The project's own checks on the final database: ``make check-clocks`` measures skew
within clk_rx 0.545, clk_rx_d2 0.255, clk_rx_d4 0.200, hclk 0.069 and at crossings
0.448 ns (all within 0.6), and insertion delay clk_rx 3.36 ns (limit 2.7), clk_rx_d2
3.37 and clk_rx_d4 3.25 ns with the divider (limit 3.0); ``make check-keepout``
passes. Both fail on their deliberately broken inputs.

The worst setup and hold paths of this run, as the sign-off tool reported them, are in
``excerpts/route-first-signoff-setup.txt`` and ``excerpts/route-first-signoff-hold.txt``.
The setup path also shows the five balance buffers on the clk_rx trunk that carry part
of the insertion delay.
