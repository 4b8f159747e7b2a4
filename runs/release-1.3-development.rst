===========================
Release 1.3, development
===========================

Release 1.3 is a full-layer release that mends five receiver defects shown at the
block's ports, and the configuration race of design review Y1, which has the cause of
the second. The layout is built again from synthesis by the flow, since release 1.2 is
a metal-only change of release 1.1 and cannot carry them. This record holds the
development runs: the bench against the RTL before and after the mends, the function
checks, two trial flows that led to two flow changes, and the development flow with its
sign-off. The release run, from a clean clone, is still to come.

The mends
=========

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Test
   * - 1. The derotator could start its NCO from the last burst's trigger
     - ``start_hit`` took ``pick_index == trigger_index`` on the arming edge, where
       ``trigger_word`` still held the last burst's value, and kept it through the
       closed gate; ``start_delay`` could carry a start into the next burst
     - both are cleared while disarmed (``rtl/brx_derot.sv``)
     - run ``rearm``: a chain of bursts across the 16-bit index wrap, and ``hresetn``
       cuts from 74 to 44 ns before the NCO start, then the next burst
   * - 2. After an rx reset the configuration handshake started from a request sent
       before it (and Y1)
     - ``rst_rx_n`` cleared the rx side's ``config_ack`` and ``status_request`` but not
       the ``hclk`` side's ``config_request`` and ``status_ack``
     - ``config_request`` is held at 0 while the rx family is seen in reset, and the rx
       side takes no configuration and loads no status until the echo of its reset flag
       has fallen (``rtl/brx_ahb.sv``, ``rtl/brx_ahb_rx.sv``); new assertion
       ``a_restart_at_rest``
     - run ``rearm``: the whole set, or ``FRAME_LENGTH`` alone, written 300 ns into a 3
       to 5 us rx reset, at both parities of the request toggle; ``make
       check-config-race``
   * - 3. After an rx reset, bursts were dropped until the sink had read the old words
     - the write side was ready again only after the ``hclk`` side had drained both
       FIFOs and closed the cut burst, which waits for the sink
     - the ``hclk`` side takes the write pointers as a stop, acknowledges at once,
       drains to the stop, closes the cut burst and reads on; no pointer is cleared
       for an rx reset (``rtl/brx_cdc.sv``, ``rtl/brx_async_fifo.sv``)
     - run ``rearm``: a stalled sink across rx resets of 2 and 100 ns and one 40 ns
       after a burst's first word, with the order at the ports checked
   * - 4. The peak search could take the neighbouring period of the preamble
     - the metric 8 (max + min/2) read 1.0 to 1.118 times ``|C|``, more than the
       margin to the peak a period early at 100 kHz, and the peak a period late,
       seven preamble periods and the first period of filler or sync word, passed the
       true one by up to 4.8% even with an exact magnitude
     - metric max(7L + 6S, 9L + 2S), and a peak search anchored on the correlation of
       the best window's first period (``rtl/brx_detect_correlator.sv``,
       ``rtl/brx_detect_peak.sv``, the model's ``detect.py``)
     - run ``sync``: 49 noise-free bursts at the edges of the offset range, with
       filler bits, each with the search limit at the end of its sync word; unit case
       ``anchor``
   * - 5. At the default threshold a payload on air was taken for a preamble
     - random SOQPSK-TG payload at amplitude 1,024 reaches metrics above the reset
       value 0x0800, which was set against noise alone
     - ``DETECT_THRESHOLD`` resets to 0x0F00 (``rtl/brx_pkg.sv``)
     - run ``windows``: another terminal's 40-word bursts ahead of the receiver's own,
       listening throughout and with a window opening 1,500 samples into the other
       burst, at the default threshold

The bench before and after
==========================

The bench and cases of commit 4b99f0a were run against the RTL of 7075cd3, release
1.2's RTL, each run built and started as ``make check-config-race`` builds the bench
(``runs/excerpts/defects-bench-before.txt``):

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 7075cd3
     - RTL of 4b99f0a
   * - ``rearm``
     - BENCH FAIL, 35 errors: bursts lost across the index wrap (3 of 4) and after the
       ``hresetn`` cuts (8 of 16), the first burst after a reset decoded with the set
       sent before it, bursts dropped behind a stalled sink
     - BENCH PASS
   * - ``sync``
     - BENCH FAIL, 30 errors: 11 of the 49 noise-free bursts a period late, for example
       ``packet 4 (2 words, first 0xb2d07290) matches no burst that is still due,
       est_peak_index 29574``; the reset value of ``DETECT_THRESHOLD``; the descriptors
       that the new model gives
     - BENCH PASS
   * - ``windows``
     - BENCH FAIL, 9 errors: ``PEAKS_DETECTED rose by 19 with 16 preambles on air``, 2
       of 14 own bursts lost
     - BENCH PASS
   * - ``config_race``
     - ``a_hold_acknowledged`` failed in 4 of the 5 trials
     - BENCH PASS, no assertion (``make check-config-race``)
   * - ``ahb``, ``resets``
     - the reset value of ``DETECT_THRESHOLD`` (3 and 2 errors)
     - BENCH PASS

The report's case A of defect 4 (amplitude 962, -100 kHz, ``T0`` 3.5 samples past a
multiple of 4, phases near pi and -pi/2) did not fail here, in the bench (0 of 24) or in
the model (0 of 144) before the mend, so the ``sync`` run keeps four such bursts as
coverage and fails through case B and the filler bursts. Case B of defect 1 did not
fail at the report's offsets in this bench, whose timing reference differs; the run
anchors its cuts to the sample at which the replay reaches ``est_start - 6``, where
the loss window is 52 to 66 ns before it.

The function checks at 4b99f0a, ``signoff run signoff/brx.toml --only
lock,design,bench,mutants,coverage -j 8`` (4 min 47 s): bench 16 of 16 items with the
twelve runs (42 s), lines 99.05% and branches 98.70%, mutants 26 of 30 (the bar) and 16
of 20 in control logic (bar 14). The survivors among all modules are
``u_derot.start_delay[2]`` stuck at 1, which the interpolator's own start index hides
at the ports, a sequencer state bit, a framer state bit and the flush condition's
``!confirm``.

Trial flows
===========

While the mends were being made, the flow ran twice on partial RTL to find what the
new netlist would meet (``runs/excerpts/defects-pilot-flows.txt``).

The first trial flow, of the RTL with the derotator's mend alone, reached the final
database in 78 min at six threads. The sign-off tool's layout groups on it passed 12
of 13 checks: setup +0.753 ns, hold +0.051 ns, DRC, LVS, antenna, IR, clocks. It failed
``electrical`` on one net: an ``sg13g2_o21ai_1`` (``_122425_``) drove a flip-flop of
``u_trellis.u_acs`` 159 um away at 2.874 ns of slew against 2.507. The ECO stage had
found it in all three rounds and left it, because the kit has no stronger
``o21ai``, and ``repair_design`` judges the net on its Steiner estimate, where it
passes. The ECO stage now puts an ``sg13g2_buf_4`` at the output of such a driver
(commit 76f235a).

The second trial flow, of the RTL with the ``u_ahb`` and ``u_cdc`` mends as well,
stopped in the global route stage. The first global route left 5 overflowing gcells at
the edges of replay banks 2 and 3, where the nets of the capture muxes between the
banks meet gcells of no capacity, and the first incremental route after
``repair_design`` stopped with ``GRT-0232``, since an incremental route fails on any
overflow, also where its own nets add none. The incremental routes of that stage now
allow the first route's overflow, which detailed routing clears (commit d91e8b5); with
it the same database went through both repairs and the antenna diodes.

Development flow
================

``make flow-final`` at the build sources of b699c0b (the RTL of 4b99f0a) built every
stage from synthesis in 84 min 44 s at six threads (``runs/excerpts/release-1.3-dev-flow.txt``).
The first global route had no overflow, and on global-route parasitics after repair every
clock pair met its target, the worst ``clk_rx`` to ``clk_rx`` at +0.082 ns and
``clk_rx_d2`` to ``clk_rx_d2`` at +0.209 ns. Detailed routing ended with no violation and
no antenna break. The ECO stage sized up or buffered nine drivers in its second round and
left no pin above 90% of a slew or capacitance limit, with its own figure of +0.511 ns of
setup at slow. The functional and shift-mode hold stages reached +0.050 ns at fast.

The sign-off tool on that database (``signoff run signoff/brx.toml -j 8 --record``) was
stopped after 8 minutes, once two checks had failed on one net
(``runs/excerpts/release-1.3-dev-signoff-1.txt``):

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 138 s
           fail slow_1p08V_125C: 1 of 58888 loaded nets have no or partial parasitics (unrouted or open?): u_detect.correlator_write_data\[8\]
   FAIL  slack        38 of 42 items passed, 144 s
           fail hold/func/fast_1p32V_m40C: -0.02717 ns (at least 0), u_detect.u_correlator.ram_write_data[8]$_DFF_P_/Q to u_detect.u_ram_pre.u_macro/A_DIN[8]; ...

Every other check that had finished passed: ``equiv``, ``bench``, ``coverage``,
``structure``, ``crossings``, ``electrical`` (19 of 19, so the ECO stage's buffer for
a weak driver did its work), ``clocks``, ``grid``, ``macros``, ``antenna``, ``sdc``,
``constrained`` and ``exceptions``. The net ``u_detect.correlator_write_data[8]`` had
its wires in ``eco_hold.odb`` and none in ``hold_shift.odb``. The shift-mode hold stage
had found one endpoint to repair, changed no net that its signatures see, and so skipped
the detailed route, but the repair and the incremental global route had taken the
net's wires away. The hold miss is the same net timed with no wire. The stage now routes
whenever a signal net of two or more pins has no wire (commit 797f957), and the flow
was run again from that stage.

Second attempt
==============

``make build/flow/final.gds`` at 797f957 redid the shift-mode hold stage and the final
stage in 7 min 50 s. The stage found ``u_detect.correlator_write_data[8]`` without wires
and routed it. The sign-off tool (``signoff run signoff/brx.toml -j 8 --record``, 37 min
28 s) and ``make own-checks`` (12 min 47 s) then ran side by side on the final database
(``runs/excerpts/release-1.3-dev-signoff-2.txt`` and ``release-1.3-dev-own-checks.txt``).

.. code-block:: text

   SIGNOFF FAIL brx (not signed off): 27 passed; failed: rtl, goals; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  rtl          5 of 6 items passed, 1696 s
           fail registers: 276 of 7056 registers' next states differ from the RTL: u_detect.u_correlator.line_q[8][10], ...
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 2.9298e+06 (at most 2.9e+06)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release run)
     - Release 1.3, development run
   * - setup, worst of every mode and corner
     - +0.047 ns
     - +0.508 ns (``u_replay.next_write_row[2]`` to ``u_replay.rep_index[14]``)
   * - hold, worst
     - +0.051 ns
     - +0.040 ns at fast (``u_detect.u_correlator.ram_write_data[8]`` to the preamble
       buffer's ``A_DIN[8]``, the net that the first attempt left open)
   * - skew clk_rx / clk_rx_d2 / clk_rx_d4 / hclk, crossings
     - 0.473 / 0.374 / 0.389 / 0.218 ns, at most 0.461 ns
     - 0.492 / 0.451 / 0.387 / 0.207 ns, at most 0.493 ns
   * - insertion clk_rx / clk_rx_d2 / clk_rx_d4
     - 2.584 / 2.539 / 2.484 ns
     - 2.619 / 2.560 / 2.465 ns
   * - power, IR drop VDD / VSS
     - 37.61 mW, 0.34% / 0.11%
     - 38.20 mW, 0.18% / 0.14%
   * - placed cells, cell area
     - 58,288, 978,842 um2
     - 60,049, 1,000,607 um2
   * - die area
     - 2.89922e6 um2
     - 2.9298e6 um2
   * - mutants, coverage
     - 26 of 30 and 14 of 20; 99.2% and 98.8%
     - 26 of 30 and 16 of 20; 99.05% and 98.70%

Every other check passed: ``equiv`` (final against synthesised netlist), ``gatesim``
(every run on both netlists from four starts), ``bench``, ``crossings``, ``slack`` (42 of
42), ``electrical`` (19 of 19), ``clocks``, ``power``, ``ir``, ``drc``, ``lvs``,
``antenna``, ``routing``, ``grid`` and ``macros``. Every own check passed, ``make
check-config-race`` among them: clocks, keep-out, routed floorplan, scan shift through
eight chains, the four-state simulation, the kit's tables alone and with abutting
neighbours, and the GDS outline.

The two failures stand in ``signoff/pending`` with their figures. ``rtl`` finds 7
registers (``line_q[8][5]`` to ``line_q[8][11]``) whose next states differ and 269
without a partner, all in ``u_detect.u_correlator``, while release 1.2's synthesis of
the same unit matched; which step of synthesis moves them after the detector's new
metric and leaving-sample outputs was not found in this run (it is in the next
section). ``goals`` fails because the
floorplan stage sizes the die from the synthesised cells at 54% utilisation, and the
mends add about 1% of cell area, so the die grew past the outline that the limits fix
at RTL freeze. The floorplan is to keep the frozen outline instead. ``--record`` wrote
the run's figures to ``runs/signoff.csv``.

The two failures found
======================

``rtl``. The coarse synthesis passes widen the correlator's register arrays
(``line_i``, ``line_q`` and the four adder trees' ``tree[3].stage``) with
``opt_mem_widen`` before ``memory_map`` turns them into flip-flops, which it names
after the widened words: this run's synthesised netlist holds ``line_q[0]`` to
``line_q[15]`` of 24 bits each for the RTL's 32 words of 12 bits, and each tree's
``tree[3].stage[0]`` wider than the RTL's words. Those are the registers without a partner, and
``line_q[8][5]`` to ``line_q[8][11]`` are names that exist in both with another content.
The ORFS log is quiet on it; a Yosys script of the same passes on this RTL
(``read_slang``, ``synth -flatten -run :fine -nordff``) prints the widening of all six
arrays. Commit 23f8a2a maps every
register array that has a write port to flip-flops before the coarse passes
(``flow/scripts/synth_canonicalize.tcl``, run by ORFS as ``SYNTH_CANONICALIZE_TCL``), so
each flip-flop keeps its element's name; the ROMs that ``proc_rom`` makes of case tables
have no write port and are left to the later passes. On that synthesis, ``signoff run
--only rtl,equiv`` with the floorplan database as the final one passed both: ``rtl`` 7
of 7 items in 370 s, 42 of 24,673 compare points on random cycles.

``goals``. The same commit makes the floorplan stage set the block's outline, 1,903.20 x
1,523.34 um (3,965 sites by 403 rows, die 2.89922e6 um2), in place of sizing it from
each synthesis. Release 1.3's cells then take 54.96% of the core at the floorplan
stage. ``scripts/check_floorplan.tcl`` judges the outline; it fails on this run's
placed database (1,913.76 x 1,530.90 um) and, from commit 4772df2, on the fault copy
made one row taller.

CI
==

``.ci/run`` on clean clones with an empty ``HOME`` passed at d91e8b5 (17 min 8 s), at
e385aef (17 min 3 s) and at 51eb839 (18 min 36 s). Later commits change only this
record.

What is open
============

* A payload that repeats a short pattern close to the preamble's is taken for a
  preamble at the default threshold (design review Z6); the documents state that the
  default holds for random payloads.
* Two rx resets with a burst written between them, while the sink still holds the first
  reset's words, drop later bursts until the sink has read them (design review Z3).
* Found while mending and not mended: ``hresetn`` clears the status handshake's ``hclk``
  side and not the rx side's ``status_request``, so a ``STATUS`` read soon after
  ``hresetn`` may mix two snapshots (a monitor counted about 8,000 loads under an
  unacknowledged request in the ``sync`` run, before and after the mends); an rx reset
  in the ``hclk`` cycle that captures a snapshot may give one read of old and zero bits;
  with Verilator's random initial values every bench run stops at 187 ns on the
  immediate assertion at ``rtl/brx_detect_estimator.sv`` line 273, which reset does not
  hold off.
* The mutant ``u_derot.start_delay[2]`` stuck at 1 survives. By reading the
  interpolator, which starts from its own index, it changes no output, but no proof was
  run.
* Below 10 dB the anchored peak search can still take the peak a period early (91 of
  10,000 bursts at 7 dB in the model, 239 before the mend); the specified accuracy is
  at 15 dB and above.
* The sign-off rows ``brx:rtl:registers`` and ``brx:goals:die_area_um2``, mended at
  23f8a2a and judged by the release run (record "Release 1.3").
