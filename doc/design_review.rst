==========================================
Hannayite-BRX receiver: design review
==========================================

The plan was reviewed before design work, from the block implementation
specification and the plan alone. The reviewers worked concrete cases
through it and recomputed its budgets from the kit's Liberty and LEF files,
and reported only faults they could show with a failing case. A second
review of the fixed plan found five more cases. All findings were fixed in
the plan before the RTL was written. The P rows were found while the units
were written, P11 to P13 at the clock tree and the first routes, P14 by a
study of short ``hresetn`` pulses, P15 to P17 from the third full
sign-off run, and P18, the corridors beside the bank columns, at the first
global route with a clock tree. The Q rows come from a review of the third
route's database, its records and the project's own checks, and from the
fourth route. The U rows come from reading release 1.0 as the chip team
will read it before integration, and the V rows from a review of the
release 1.1 plan. The W rows come from reading release 1.1 and its ECO
trials as the chip team would before accepting the hand-off, the X rows
from a review of the release 1.2 plan, and Y1 from the release 1.2 bench.
Z1 to Z5 are five defects shown at the ports of release 1.2, mended for the
full-layer release 1.3, and Z6 comes from a review of those mends. The
rest of Z3, bursts dropped after a second rx reset while the sink holds
older words, is mended for the full-layer release 1.4.
Each row says whether it is
fixed, names the run, assertion or check that covers it now, and says what
is still missing.

The bench runs are selected with ``+test=`` (``workload``, ``offsets``,
``windows``, ``backpressure``, ``ahb``, ``resets``, ``dividers``,
``levels``, ``sync``, ``gaps``, ``status``, ``rearm``, and ``config_race``
outside the sign-off's bench), and every one passes in release 1.4's
release run. Sign-off checks are named as ``signoff`` reports them. The
record "Release 1.4" gives the latest full run on the routed design,
release 1.4's release run from a clean clone, in which the sign-off and
every own check pass.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the d2 gate enabled in phase 1 only, ``clk_rx_d2`` passed one
       ``clk_rx`` edge in four and ran at 34 MHz. ``u_hb`` and
       ``u_interp`` saw half their samples. STA could not see it, because
       the constraints declare the intended ``-edges``.
     - serious
     - The d2 gate is enabled while ``phase[0]`` is 1 and the d4 gate while
       ``phase`` is 3. Each d4 edge is then also a d2 edge. Fixed.
     - edge-count assertions in ``u_clkgen``, ``dividers``
   * - R2
     - One final derotator adder made a sample on every ``clk_rx`` edge and
       the d2 register took every second one. Samples 11, 13, 15 reached
       the interpolator and 10, 12, 14 were lost.
     - serious
     - Two lanes into the d2 sample pair. The even sample's products are
       held in a ``clk_rx`` register that loads every other cycle, and each
       lane has its own final adder. Fixed.
     - payload bit-exact in ``workload``, and against the model's
       decisions in ``offsets`` and ``levels``
   * - R3
     - A peak is confirmed a period after it. By then sync-word samples
       had overwritten the first preamble period of the eight-period buffer
       before the estimators read it as preamble.
     - serious
     - The estimators use fewer periods, addressed back from the peak
       index. Seven were planned, and S5 reduced this to six. Fixed.
     - overwrite assertion in ``u_detect``, descriptors bit-exact against
       the model in ``offsets`` and ``levels``
   * - R4
     - The running sum subtracted ``x(m-256)`` it had never added: unknown
       SRAM contents after reset, or the previous burst's preamble, which
       fired a detection on nothing and lost the next burst.
     - serious
     - The sum is cleared at reset and on each entry to acquire,
       ``x(m-256)`` reads as zero until 256 new samples are written, and no
       peak is accepted before then. Fixed.
     - bursts 20 us apart in ``workload``, noise-only and mid-preamble
       windows in ``windows``, all runs from all-ones and random start
       states, the four-state simulation (``make check-four-state``) and
       ``gatesim``, which pass
   * - R5
     - The bench cannot see decided bits, and the budget left out the
       matched filters' own span and adder stages. At the port the figure
       came to about 2,485 cycles.
     - serious
     - Latency is measured per word at the port, the survivor path is a
       register exchange, D is 2,024, and the budget totals 2,361. Throughput
       counts bits delivered against their input's d4 cycles. Fixed.
     - ``FIGURE latency_cycles`` (2,326 at span 3) and ``FIGURE
       bits_per_d4_cycle`` (1.0) in ``workload``. Span 6 in the trellis
       unit bench
   * - R6
     - ``rst_rx_n`` alone set the FIFO's write pointer to 0 while the read
       pointer stayed at 9. The read side saw 23 words in 16 entries and
       sent stale data. ``hresetn`` alone resent words 0 to 8.
     - serious
     - Each FIFO is reset whole, each side by its own reset or the other
       domain's synchronised copy. Nothing is offered or accepted until
       both sides are out of reset. Fixed, and refined by P5.
     - each reset alone mid-burst and mid-packet in ``resets``,
       ``hresetn`` during a sync search in ``sync``
   * - R7
     - With ``hresetn`` synchronised, the slave stayed in reset for two
       cycles after the AHB system released it, and the master's first
       write completed OKAY and was lost.
     - serious
     - The ``hclk`` domain uses ``hresetn`` directly, its release timed as
       recovery and removal. Only the copies into the rx family are
       synchronised. Fixed.
     - first-cycle write and read in ``ahb``, first-cycle access after
       each reset in ``resets`` and ``sync``
   * - R8
     - Detection could only end at a burst's last word. A false detection
       in an empty window, a ``FRAME_LENGTH`` write below the current count,
       or a window closing just after a preamble hung the receiver.
     - serious
     - One sequencer with four states. Configuration is taken on entry to
       acquire, estimate ignores the window, detect also ends at no sync
       word or late estimates, and abandoned bursts are counted. Fixed.
     - noise-only and closing windows in ``windows``, mid-burst
       ``FRAME_LENGTH`` write and search limit 191 in ``ahb``, limit 223
       in ``sync``
   * - R9
     - With ``m_axis_tready`` low from mid-burst, dropping words dropped
       the ``tlast`` word. Two bursts left as one packet, and every later
       descriptor was paired with the wrong packet.
     - serious
     - A burst is admitted whole or not at all, and one data entry is kept
       in reserve for the last word. An overflowing burst still ends with
       ``tlast`` and a flagged descriptor. Fixed.
     - ``m_axis_tready`` low across burst ends and ``desc_tready`` low
       over five bursts in ``backpressure``, random ``tready`` in
       ``offsets``
   * - R10
     - A Gray pointer bound of one destination period (29.4 ns) let two
       increments of the ``hclk`` read pointer, which can step every 20 ns,
       meet at the synchroniser.
     - minor
     - Each Gray pointer is bound by the smaller period, 20 ns. Fixed.
     - ``sdc``, ``constrained`` and ``exceptions`` in early sign-off, and
       ``crossings`` in the full run
   * - R11
     - SRAM input hold binds at the slow corner (0.85 ns address, 1.0 ns
       data), not at fast as planned. About 380 pins need about 0.7 ns
       each.
     - minor
     - Hold is repaired at both corners, and the channels leave about
       10,000 um² for delay cells. Fixed. The eco_hold stage repairs hold
       on extracted parasitics with the fast corner alone, and every SRAM
       input meets hold at every corner in the third full run.
     - hold ``slack`` at every corner in the record "Second route and full
       sign-off"

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An rx reset alone, with word 5 on offer and ``m_axis_tready`` low,
       reset the FIFO's ``hclk`` side asynchronously. ``tvalid`` fell
       without a handshake, and words 1 to 4 never got a ``tlast``. The sink
       merged two bursts into one packet.
     - serious
     - The rx reset reaches ``hclk`` only through a synchroniser. The
       ``hclk`` side holds the offered word until it is accepted, delivers
       what the FIFOs hold (P5), closes any open packet on either stream
       with flagged words, then reads on with no pointer cleared. Fixed.
     - rx reset with a word on offer in ``resets``, the rx reset cases of
       the ``u_cdc`` unit bench
   * - S2
     - An asynchronously asserted copy of one domain's reset was used as
       data by logic still running in the other, and changed its
       next-state logic inside the setup window.
     - serious
     - Each reset event passes to the other domain through a two-flop
       synchroniser that covers assertion as well, and running logic uses
       only that synchronous signal. Fixed.
     - ``resets``, 96 ``hresetn`` trials around ``CONTROL`` writes in
       ``sync``, and the sign-off ``crossings`` check, which passes on the
       routed design (First route to GDS and full sign-off)
   * - S3
     - Nothing aligned the interpolator's sample pairs to bit boundaries,
       so a burst arriving two ``clk_rx`` cycles later paired the second
       half of one bit with the first half of the next.
     - serious
     - The timing estimate carries the start's phase within the bit, and
       ``u_interp`` delays its output by zero or one ``clk_rx_d2`` cycle.
       Fixed.
     - all four arrival phases in ``offsets``
   * - S4
     - Idle stopped the output FIFO's clock while words were still
       waiting, and they stayed inside until the next burst.
     - serious
     - The ``hclk`` side of ``u_cdc`` is gated only by its own activity,
       and its ``clk_rx_d4`` side runs until the descriptor is written.
       Fixed.
     - ``m_axis_tready`` released between bursts, when the datapath is
       gated, in ``backpressure``
   * - S5
     - Seven whole preamble periods were not left in the buffer when the
       peak was confirmed, because the correlator's pipeline overwrote P
       more samples.
     - serious
     - The estimators use the latest six whole periods (192 samples), and
       the specification states their accuracy on six. Fixed.
     - overwrite assertion in ``u_detect``, descriptors bit-exact against
       the model in ``offsets`` and ``levels``, estimates within the
       bench's tolerances of the channel in ``workload``

Found sound
===========

The reviews confirmed the clock periods and uncertainties, the 5.87 ns
crossing budget into ``clk_rx_d4``, the ``-edges`` waveforms once R1 was
fixed, the replay banking and the two-cycle capture of ``B_DOUT``, the
one-cycle NCO loop and the port budgets. They also recomputed the area
(core about 1,870 x 1,490 um, central gap 460 to 495 um, bank block about
670 um tall), the channels' routing capacity (about 150 nets against about
250 tracks), the ``clk_rx`` insertion delay (about 2.4 ns at the slow corner
through two clock gates at fanout 8) and the static IR drop (well under 1%
on the planned grid), and found them sound. The insertion delay held only
once the rx family got trees of our own (P11), and the routed IR drop is
0.19% on ``VDD`` in the fifth full run of the record "Third route and
full sign-off". The global route of the record "Placement with repair,
timing-driven, and the clock tree" overflowed by 758 over the banks,
because a channel could then be left only through the central gap. The
corridors of P18 answer it, and global route has had no overflow in any
run since, first in the record "First route to GDS and full sign-off"
(commit 761f283) and last in the third route (Metal2 at 56%, Metal3 at
46%), so the routed runs confirm the channels' capacity.

Found during the work
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``u_interp`` could not tell from the lane index alone which
       ``clk_rx_d2`` edge is also a ``clk_rx_d4`` edge, because the replay
       latency modulo 4 is not known to it. The pair alignment of S3 could
       not be decided.
     - serious
     - ``u_interp`` takes the phase counter from ``u_clkgen``, as
       ``u_derot`` does. Fixed.
     - all four arrival phases in ``offsets``, the pairing fault in the
       derotator's unit bench
   * - P2
     - The plan expected ``MF_SPAN_BITS`` to move about 1,500 cells per
       bit. The unit's own synthesis gives about 380 and the whole block
       about 470, so no span in 3 to 6 brings the block to 32,000 cells.
       ``u_interp`` is 6,543 cells against 3,000.
     - minor
     - None possible. The span is set to 3, which comes nearest 32,000
       (43,797 cells against 44,270 at span 4), with the same error
       rate as at 4 and 6. No logic is added to reach a size.
     - the record "First synthesis and the matched-filter span", and
       ``size``, which passes in the full run
   * - P3
     - Besides the Gray pointers, the FIFO storage (written on
       ``clk_rx_d4``) is read into the ``hclk`` output registers through a
       16:1 multiplexer, and the reset handshake flags cross too. Without
       a bound these paths would be unconstrained.
     - minor
     - They get the same ``set_max_delay`` of 20 ns with
       ``-ignore_clock_latency`` and no hold check, because the data is
       qualified by the Gray pointer that follows it. Fixed.
     - ``sdc``, ``constrained`` and ``exceptions`` in early sign-off, and
       ``crossings`` in the full run
   * - P4
     - After scan shift only the phase counter restarts. The sample
       counter and the other registers keep the chain's contents, and the
       window and the replay index would start from random values.
     - minor
     - A functional reset of both domains must follow scan, as the
       interface document states. Documented, no change.
     - scan shift followed by reset in ``dividers``
   * - P5
     - With ``m_axis_tready`` low in mid-packet and the packet's whole
       descriptor already accepted, an rx reset cut the packet short, but
       its descriptor had left with no aborted flag and the full word
       count.
     - serious
     - An rx reset no longer clears the FIFOs. Their storage and write
       pointers have no reset, the ``hclk`` side drains what they hold and
       then closes only the burst the reset cut, with w3 carrying the
       aborted flag and the packet's real length. Fixed.
     - burst whole in the FIFOs at an rx reset, and a packet cut
       mid-transfer, in ``resets``. The rx reset cases of the ``u_cdc``
       unit bench
   * - P6
     - The estimators are feed-forward and nothing tracks the phase in the
       payload. At 15 dB the frequency error is 2.7 kHz rms, a phase ramp
       of 18 degrees at the end of a 16-word burst, where the trellis
       detector's error rate at a steady 15 degrees is 1.1e-3.
     - serious
     - Open. The specification states it as a limit on payload length.
       The rms ramp stays within 5 degrees up to about one word at 15 dB
       and five words at 20 dB, and reaches 18 degrees at 16 words and
       15 dB.
     - the model's accuracy figures only. The bench's 18 dB runs use
       8-word bursts, and no run checks 16-word bursts at 15 dB
   * - P7
     - The late rule in ``u_detect`` accepts estimates while ``est_start``
       is 8 raw samples ahead of ``rep_index`` two cycles before
       ``est_valid``, about 4 when it rises. ``u_derot`` needs ``est_valid``
       at least 4 cycles before ``rep_index`` reaches ``est_start - 6``,
       that is 10 samples ahead.
     - minor
     - The late limit is raised to 14. In normal operation ``est_start`` is
       about 843 samples ahead, and no burst comes near it. Fixed.
     - the detector's unit bench (late case). No top-level run reaches
       it, and a mutant on this branch survives
   * - P8
     - ``x_valid`` from ``u_hb`` carries the centre sample's ``rx_valid``,
       and a missing ``x_valid`` in mid-acquisition flushes the running
       sum. One invalid input sample in a preamble therefore loses the
       burst.
     - minor
     - Kept as designed. The interface document states which invalid
       samples lose a burst (even indices from the preamble's start to
       the peak's confirmation). The DDC keeps ``rx_valid`` high in
       normal operation.
     - ``rx_valid`` low inside and before a preamble in ``windows``,
       invalid samples around the peak confirmation in ``gaps``
   * - P9
     - OpenSTA pairs ``clk_rx_d2`` to ``clk_rx_d4`` paths, both ways, at two
       ``clk_rx`` periods, and a multicycle path can only move them by whole
       d2 or d4 periods. The specification allows one ``clk_rx`` period.
       Capped at one period, ``u_detect``'s active sync settings through
       the sync-word match into ``u_cdc``'s storage miss by 4.1 ns at
       placement, on 1,515 endpoints.
     - serious
     - The constraints cap both directions with ``set_max_delay 7.353``,
       and ``u_sync`` now keeps ``clk_rx_d4`` copies of the active set and
       the estimates, so each such path ends in one register. Fixed.
     - ``sdc``, ``constrained`` and ``exceptions`` in early sign-off.
       ``clk_rx_d2`` to ``clk_rx_d4`` at +4.235 ns placed and +1.410 ns
       after the clock tree, in the record "Placement with repair,
       timing-driven, and the clock tree"
   * - P10
     - Placed timing before any repair, at the slow corner with ideal
       clocks, misses on three paths: the 32-bit sample counter in
       ``u_in`` (-4.4 ns), the derotator's lane adders into ``u_interp``
       (-2.1 ns, one ``clk_rx`` period) and the rx reset's recovery to about
       7,000 flops (-0.66 ns). Fast-corner hold is -0.64 ns, mostly SRAM
       inputs (R11).
     - serious
     - Timing-driven global placement and setup repair close every pair at
       placement (worst +0.064 ns, on ``clk_rx``). Hold is left for after
       clock tree synthesis, as R11 plans. Fixed at placement.
     - the record "Placement with repair, timing-driven, and the clock
       tree", and ``slack`` in the record "Second route and full sign-off",
       where setup passes at every corner in both modes
   * - P11
     - The reviews found about 2.4 ns of ``clk_rx`` insertion sound. With
       the SRAM clock pins on the register tree and the ``clk_rx`` branch
       reaching both bank columns, the balanced tree gives 3.54 ns for
       ``clk_rx`` and 3.56 ns for the divided clocks, against 2.7 and
       3.0 ns. Skew is within 0.6 ns.
     - serious
     - Fixed. The tree builder's binary H-tree needed eight levels below
       detect's gate and padded the other branches to match. The rx
       family's trees are now built by our own stage with up to eight
       branches a level and balanced branch by branch. Routed, insertion
       is 2.39 ns for ``clk_rx`` and 2.32 and 2.26 ns for the divided
       clocks, and skew is 0.53 ns at most.
     - ``make check-clocks`` on the final database, and the records
       "Clock insertion delay" and "Second route and full sign-off"
   * - P12
     - The global-route estimate put the long ``u_replay`` nets within their
       limits, and extracted they missed setup by 0.756 ns and 70 slew and
       capacitance limits. The own clock trees then named each buffer's net
       after the buffer, so the SPEF reader dropped the parasitics of 954
       clock nets and the first ECO repaired hold against clock wires it
       could not see (fast-corner hold -0.124 ns at sign-off).
     - serious
     - Global route repairs with 30% margins, an eco stage repairs on
       extracted parasitics, and an eco_hold stage repairs hold with the
       fast corner alone after naming the nets apart. The eco stage's
       repair buffer that was sized without parasitics (557 fF) and the
       shift-mode hold miss on two sample inputs (0.018 ns) are answered
       in P17 and by a longer delay cell (``sg13g2_dlygate4sd3_1``).
     - ``slack`` and ``electrical`` in the record "Second route and full
       sign-off"
   * - P13
     - Synthesis names a synchroniser's second stage ``q``, which the
       chain order did not recognise, and the ``hclk`` chain of the second
       route ended on ``u_ahb.u_sync_status_request.stage1``.
     - serious
     - Fixed. The chain order pairs ``stage1`` with ``stage2`` or ``q``
       and stops if a chain would end on a first stage. The routed
       database's chain was mended by the eco_hold stage.
     - ``crossings`` in the third full run of the record "Second route and
       full sign-off", and the scan shift simulation of the final netlist
   * - P14
     - An ``hresetn`` pulse shorter than one ``hclk`` cycle, or any
       ``hresetn`` after an odd number of configuration transfers, leaves
       the receiving side's acknowledge at 1 while the requester restarts
       from 0. ``STATUS[2]`` then fell and rose again after the reset, and
       the hold registers could load while the receiving side was still
       taking them, so the active set could hold a mix for a few
       ``clk_rx_d2`` cycles. The old trials missed it, since their pulses
       spanned clock edges.
     - serious
     - Fixed in the RTL after the freeze. The receiving side clears its
       acknowledge and takes the defaults while it sees the reset, and
       the requester waits for the echo of its reset flag. The old RTL
       fails the new ``STATUS`` checks in 101 of 1,440 trials, and the
       assertion ``a_hold_acknowledged`` under a study of such pulses.
     - ``sync`` (1,440 trials with pulses between two edges, both
       parities) and the assertion ``a_hold_acknowledged``
   * - P15
     - The pin stage placed ``scan_in[1]`` 0.02 um from the Metal2 of the
       via stack that joins the south edge's Metal1 rail to a TopMetal1
       stripe, which broke M2.b in every routed run so far.
     - minor
     - Fixed. South and north pins keep 1 um clear of every stripe
       (``flow/scripts/straps.tcl``, shared with the power grid stage).
     - ``drc`` in the record "Third route and full sign-off"
   * - P16
     - The own clock trees grouped sinks by count alone, and leaf groups
       spanned up to 1,150 um. Six clock pins broke the 150 ps clock slew
       limit at the typical corner.
     - minor
     - Fixed. A leaf group wider and taller than 150 um in sum is halved
       again (954 leaves in the third route, 867 in the second).
     - ``clocks`` in the record "Third route and full sign-off"
   * - P17
     - Nets that detour around the bank rows came out longer than any
       estimate: SRAM read data at 75 fF against 64, and a few gates' and
       buffers' links across a bank row over their limits. Our extraction
       also lacked the sign-off's capacitance scale of 1.12 at slow.
     - serious
     - Read data with a load over 100 um away get a buffer beside the pin
       at placement. The eco stage reads corner copies of the SPEF with
       the scale, estimates the wires of the nets it changes, and in a
       second round gives each net that still misses a stronger driver.
     - ``electrical`` and ``slack`` in the record "Third route and full
       sign-off"
   * - P18
     - With both bank columns flush with the die edges, a channel could be
       left only through its mouth on the central gap. The placer, which
       counts wire length straight across the SRAMs, put logic in channel B
       (the derotator's sine-table registers among it), and its routes
       tried to cross bank row 4, where no vertical layer passes. Global
       route overflowed by 758, all in gcells over the banks, and no
       detailed route could start.
     - serious
     - Fixed. Each bank column stands 50 um in from its die edge, with a
       placement blockage over the corridor, so every channel has a second
       exit and routes pass round the bank block. The central gap shrinks
       from 497 to 397.5 um. Holding the channels' cells in place, moving
       them in after placement and placement fences were tried at global
       route and dropped.
     - global route overflow 0 in the record "First route to GDS and full
       sign-off" and in every routed run since, ``routing`` in the record
       "Third route and full sign-off", and the bank positions in the
       floorplan targets check

Review of the routed design
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The own clock check took one path per endpoint, so its worst
       crossing was the reset synchroniser's path and every other launcher
       into those endpoints went unmeasured. It left the SRAM clock pins
       out and counted skipped pairs without printing them.
     - serious
     - Fixed. Each crossing's figure bounds every launching and capturing
       register, the SRAM pins count in skew, insertion and crossings, and
       a pair that cannot be measured is printed and fails the check. The
       extraction uses the sign-off's rules and scale. The clock balance
       stage counts the SRAM pins too.
     - ``make check-clocks`` and ``make check-clocks-fault`` (three faults)
       in the records "Clock check on the final database" and "Fourth route: clean rebuild
       and sign-off"
   * - Q2
     - The floorplan check read ``MAX_ROUTING_LAYER`` in ``flow/config.mk``,
       which only synthesis uses.
     - minor
     - Fixed. It reads the route stages' layer settings and, on the routed
       database, the wires themselves.
     - ``make check-floorplan``, ``make check-floorplan-routed`` and their
       fault targets
   * - Q3
     - ``scan_en`` was held by case analysis in shift mode, so its tree to
       about 7,100 scan enables and the unit gates' test enables was never
       timed.
     - serious
     - Fixed. Shift mode times it as a port under the 40% budget, against
       ``clk_rx`` and ``hclk``.
     - ``slack`` in shift mode and the pair report in the record "Fourth
       route: clean rebuild and sign-off" (setup +14.9 ns, hold met)
   * - Q4
     - Shift-mode hold was mended only by delay cells named in the eco_hold
       stage, and every repair loaded the functional constraints, so a
       rebuild could bring shift misses that no stage fixed.
     - serious
     - Fixed. The ``hold_shift`` stage repairs hold in shift mode at the
       fast corner, and both hold stages leave alone the nets of paths
       under 0.3 ns of slow setup slack. The named delay cells stay, with
       their reasons in their records.
     - ``slack`` (hold in shift mode) in the record "Fourth route: clean
       rebuild and sign-off"
   * - Q5
     - The worst path (+0.023 ns) spent about 5 of its 6.5 ns in small
       drivers on 86 to 190 fF, and its capture clock came 0.38 ns before
       the launch through two branches of one ``u_replay`` tree. No repair
       aimed at a setup margin on extracted parasitics.
     - serious
     - Fixed. Slews are held to half the kit's limit at placement and
       global route, the eco stage repairs setup to a 0.1 ns margin in each
       round, and the clock balance evens the branches below each balance
       item.
     - ``slack`` in the record "Fourth route: clean rebuild and sign-off"
       (+0.506 ns)
   * - Q6
     - The clock tree stage added 2,133 hold buffers, unclassified.
     - minor
     - The hold report classes them. Scan hops between trees were the
       largest class; the chains are now stitched clock by clock, and the
       scan class fell from 902 to 106. The data crossings between trees
       (about 650) and the SRAM inputs (about 800) are still repaired by
       buffers; useful skew at the crossing leaves has not been tried.
     - ``make flow-hold-report`` in the record "Fourth route: clean
       rebuild and sign-off"
   * - Q7
     - The final fill was plain, since decap cells were taken to break
       M1.b beside some cells.
     - minor
     - No neighbour breaks it: the closest approach is 0.235 um against
       0.18. The final stage places decaps wherever they fit. Not yet
       through a whole ``make signoff``.
     - Metal1 rules and ``lvs`` in the record "Decap cells as fill", and
       ``drc``, ``lvs``, ``ir`` and ``slack`` on the sixth run's database
       in the record "Fourth route: clean rebuild and sign-off"
   * - Q8
     - Pin order was left to ``place_pins`` within the edge spans.
     - minor
     - Fixed. The pin table ``flow/pin_table.csv`` places every pin by
       interface and in bit order, and is the hand-off pin order.
     - pin sides in the floorplan check, the pin order check of
       ``make handoff``
   * - Q9
     - The interface document counted the port budgets from the clock at
       the port, while the constraints count them from the mean register
       clock arrival.
     - minor
     - Fixed in the interface document, with the insertion delay per
       corner that the chip's tree must balance.
     - the stand-alone SDC of ``make handoff`` against the committed SDC
       in the record "Hand-off views against flat timing"
   * - Q10
     - The reason on the ``u_cdc.rx_running`` crossing said it resets the
       ``hclk`` side, which it does not: it reaches ``hclk`` as data
       through ``u_sync_rx_running``.
     - minor
     - Fixed. Listed as a synchroniser crossing with a true reason.
     - ``crossings`` in the record "Fourth route: clean rebuild and
       sign-off"
   * - Q11
     - The stage stamps left out the SDC's sourced helper, and CI left
       out coverage.
     - minor
     - Fixed. Every stamp covers the helper, and ``make test`` runs
       ``coverage``.
     - the clean rebuild in the record "Fourth route: clean rebuild and
       sign-off", CI
   * - Q12
     - The kit's full DRC deck, run outside the sign-off, finds 8 NW.b and
       2,068 M2.b markers where two replay banks abut at y = 1,189.4 um in
       both columns. Each SRAM keeps its Metal2 30 nm and its NWell 5 nm
       inside its edge. The sign-off's DRC does not report them.
     - serious
     - Fixed. Rows 2 and 3 of each bank column stand 2 um apart, above
       the NWell spacing between different nets (NW.b1, 1.8 um). The
       floorplan check holds the positions and the closest SRAM spacing,
       and a new own check runs the kit's NWell and Metal tables on the
       final GDS inside ``make signoff``.
     - the kit deck in parts in the record "Decap cells as fill";
       ``make check-kit-drc`` and ``make check-kit-drc-fault`` and the
       floorplan check's SRAM spacing in the record "Fifth route: clean
       rebuild and sign-off"
   * - Q13
     - The sixth full run found one pin, ``u_replay.capture_word[116]`` Q,
       at 301.7 fF against 300. The eco stage's last round routed its net
       again after its own extraction, and no later stage looked at it.
     - minor
     - Fixed. A last ECO stage that put an ``sg13g2_buf_4`` on every
       net near its limit weakened strong drivers and was dropped. The
       eco stage now lists every pin above 90% of a slew or capacitance
       limit after each round's extraction and sizes the net's driver up
       within its own cell, in a second full round and in electrical
       rounds after it.
     - ``electrical`` in the records "Fourth route: clean rebuild and
       sign-off" (failed) and "Fifth route: clean rebuild and sign-off"
       (passed)

Review of the release 1.1 change
================================

Release 1.0 (commit c429c42) was read as the chip team will read it before
integration: layout, constraints, clock and hold scripts, hand-off views,
integration notes and run records. No flow was run for that reading. Its
findings (U1 to U8) changed the plan for release 1.1, and a second review of
the changed plan, from the requirements and the plan alone, found V1 to V3.
The fixes and their checks have landed for release 1.1. A development
run built them to GDS first (record "Sixth route: the release 1.1 changes"),
and the release run of commit 4b3af86 then built them from an empty build
folder and signed them off with the mutant bar alone open (record "Release
1.1"). The rows below name the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The core fills the die, so edge-row n-wells and implants reach up to
       0.39 um past the outline, edge rails 0.22 um and their TopMetal1 via
       stacks 0.63 um. A neighbour abutting the LEF outline breaks NW.b1
       (1.8 um) and TM1.b (1.64 um), and the ring that prevents it is
       written only in the integration notes.
     - serious
     - The core is inset inside an unchanged die by 2.88 um on the west and
       east and 3.78 um on the north and south (whole sites and rows), so
       the starting utilization rises to 54.4%. Done: on the development
       run and on the release run the outline check passed on 34 layers and
       the abutment check found no marker.
     - ``make check-gds-outline`` (every GDS shape inside the outline) with
       ``make check-gds-outline-fault``, and ``make check-kit-drc-abutment``
       (the kit's NWell and Metal tables with an abutting neighbour)
   * - U2
     - About 2,200 um² of the block's Metal5 routes cross the keep-out
       square, so the monitor's via stacks from Metal4 up to the chip's
       TopMetal2 collide with them.
     - serious
     - Metal5 is kept free of block routes over the square and its halo.
       The TopMetal1 straps stay for the monitor's supply, and its signals
       pass between them. Done: the keep-out check of the
       development run and of the release run found no Metal5 in the square.
     - ``make check-keepout`` extended to Metal5 over the square, with
       ``make check-keepout-fault``
   * - U3
     - Each output in the timing models keeps only its latest clock-to-output,
       so a chip-level tool reads hold on ``hrdata[4]`` from 5.793 ns where
       flat timing gives 1.867 ns at slow. The models carry no OCV, and
       shift mode has none.
     - serious
     - Early and late models per corner for func and models at slow and
       fast for shift, all with the block's OCV. The integration notes tell
       the chip to set no further derate on the instance. Done, and checked
       on the release 1.0 rebuild (record "Hand-off views of release 1.1").
     - ``make handoff-compare`` (early and late models per corner, shift
       models, within a stated tolerance), with
       ``make handoff-compare-fault`` (record "Hand-off views of release
       1.1")
   * - U4
     - The clock check averaged early and late arrivals, so that the 5%
       derates cancelled, and gave 0.533 ns on ``clk_rx``. With the derates
       and the common path's pessimism removed, ``u_replay.next_select[1]``
       against ``u_replay.capture_word[88]`` reads 0.674 ns at slow on the
       rebuild's final database, over the 0.6 ns that holds with OCV.
     - serious
     - Skew is the latest late less the earliest early arrival with the
       common path removed, on the sign-off's parasitics, held at slow and
       reported at fast and in shift. The trees are rebalanced after
       routing. Done: the rebalance stage took ``clk_rx`` from 0.688 to
       0.479 ns on the development run, and the release run reads 0.473 ns.
     - ``make check-clocks`` (skew with OCV and the common path removed),
       with ``make check-clocks-fault`` on a delayed leaf
   * - U5
     - 1,384 of release 1.0's 1,672 hold buffers came from a repair after the
       clock trees with both corners in one session. There a divided clock
       carries the slow latency to its root gate at fast, so hold from
       ``clk_rx`` into the divided clocks reads too pessimistic (314
       buffers) and the reverse too optimistic.
     - minor
     - Hold is repaired one corner per session, as the sign-off times it,
       and every round guards slow setup. Done: 984 hold buffers on the
       development run and 958 on the release run, setup and hold met at
       every corner.
     - the hold buffers by class and cause (``make flow-hold-report``), and
       setup and hold at every corner in the sign-off of the development run
       (record "Sixth route: the release 1.1 changes") and of the release run
       (record "Release 1.1")
   * - U6
     - The stand-alone SDC folds the slow late and the fast early clock
       arrivals into one set of port delays, so output setup reads 0.68 ns
       optimistic at fast and output hold 0.61 ns optimistic at slow.
     - serious
     - SDC per mode and corner. The per-corner SPEF stays, since it is
       extracted as the sign-off extracts. Done, and checked on the release
       1.0 rebuild.
     - the flat comparison of each mode and corner's SDC in
       ``make handoff-compare``
   * - U7
     - ``brx_lvs.v`` carries the SRAMs' ``VDD!`` and ``VDDARRAY!`` pins as
       the database writes them, and was never checked against the GDS,
       since the sign-off's LVS uses its own netlist.
     - minor
     - The handed-off netlist with supplies is checked against the
       database's connectivity, every supply and signal pin, since the kit's
       LVS deck did not finish on the block within an hour; the sign-off's
       LVS holds the GDS to the same database. Done, on the release 1.0
       rebuild.
     - the netlist check in ``make handoff``, and ``make handoff-lvs-fault``
       on a netlist with a supply pin moved (record "Hand-off views of
       release 1.1")
   * - U8
     - The README and the release record named a tag for release 1.0 that the
       repository does not hold, and the release record said the typical
       model was not compared with flat timing while the README said it was.
     - minor
     - Records name the release commit c429c42 only, and each claim names
       its run. The typical model was not compared in the release's own run
       and was compared later, at commit 588f0a6, on the rebuild's database.
       Fixed in the records.
     - the records "Release 1.0", "Fifth route: rebuild on a new machine"
       and "Hand-off views against flat timing" as corrected, and the
       release 1.1 record
   * - V1
     - The plan sized a Metal5 landing area and a TopMetal1 gap from the
       monitor's connections, which the reference documents do not give.
       Supply stacks under the remaining straps would also rise through
       Metal5 outside the reserved area.
     - serious
     - Metal5 is kept free over the whole square, and no strap is cut.
       Done, as for U2.
     - U2's check, ``make check-keepout`` with Metal5 and its fault target
   * - V2
     - A hold buffer costs about 2.3 times its fast delay at slow, and slow
       setup stood at +0.080 ns after the tree repair and -0.008 ns at global
       route on ``clk_rx`` to ``clk_rx_d2``, so a 0.05 ns buffer at fast
       breaks such a path. The mixed-corner error also cancels for d2 to d4
       and the SRAM inputs.
     - serious
     - Every one-corner hold round guards slow setup. Done: the count fell
       from 1,672 to 984 on the development run and to 958 on the release
       run, mostly on the crossings, while the SRAM inputs kept 718 of 759,
       and no slow setup path failed.
     - setup and hold at every corner in the sign-off of the development
       run (record "Sixth route: the release 1.1 changes") and of the
       release run (record "Release 1.1"), and the hold buffers by class and cause
       (``make flow-hold-report``)
   * - V3
     - Every free site holds decap or fill, the flow's only antenna repair
       is a diode, and spare groups 150 to 210 um apart give long ECO wires
       over the ratio limit, so a metal-only ECO had no antenna repair.
     - serious
     - Each spare group holds unconnected antenna diodes and delay cells.
       Done: 47 groups on the development run and on the release run. A
       metal-only trial on a copy of the release's database (a buffer, an
       inverter pair, and a delay cell with 286 and 251 um routes) broke no
       antenna rule and needed no diode, and a functional ECO with two spare
       muxes (the ID read as version 2, routes up to 313 um) broke none
       either. The diode mending itself did not act, and no spare flip-flop
       was used.
     - the spare groups counted by region and clock in
       ``make check-floorplan``; ``make eco-trial-signoff`` and
       ``make eco-version2-signoff``, the sign-off with a ``[frozen]``
       table, antenna, DRC and LVS on each (records "Metal-only ECO trial
       with the spare cells" and "ID version 2 as a metal-only ECO")

Review of the release 1.2 change
================================

Release 1.1 (commit 4b3af86) and the ECO trials after it were read as the
chip team would read them before accepting the hand-off, and the plan for
release 1.2, a metal-only change, was reviewed from the requirements and
the plan alone. No flow was run for either. Release 1.2's release run
(record "Release 1.2", commit 2bcae23, from an empty build folder) covers
the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The 7.353 ns caps between ``clk_rx_d2`` and ``clk_rx_d4`` named the
       registers of each clock, and the unit clock gates are no registers,
       so an enable from a d2 register into a d4 gate was timed at
       14.706 ns. On release 1.1's placement the three d4 gate enables fed
       from ``u_detect.u_sequencer.est_valid`` read 12.998 ns of slack.
     - serious
     - The caps also take the enables of the unit gates on each divided
       clock, found by the clock at their clock pin. Done: the same
       enables read 5.645 ns with the cap on release 1.1's placement, and
       +3.180 ns at worst on the routed edit with the sign-off's parasitics.
     - the check "divided-clock gate caps" of ``make flow-checks`` and its
       fault ``make flow-checks-caps-fault``; the sign-off's timing with
       the cap, and the enables' worst slack in the release record
   * - W2
     - ``[frozen] start`` was the build folder's own final database, so an
       ECO made on a rebuild that differs from the release by one buffer
       or one fill shape still passed, and its masks fit no wafer.
     - serious
     - ``make base`` builds release 1.1 in ``build/base`` from its sources,
       kept as a patch that the build checks file by file against release
       1.1's list, and the rebuilt GDS must equal release 1.1's committed
       per-layer digest before the edit starts. The edit's make rules
       stamp their inputs by content. Done: a base rebuilt from an empty
       folder at d198e06 equalled release 1.1 on all 34 layers.
     - ``make check-base`` and ``make check-base-fault`` (one Metal2 shape
       moved fails layer 10/0 alone)
   * - W3
     - Each spare flip-flop's reset sits on a tie and its clock is the
       gated net of the register it stands by, so a status bit made from
       one has no reset and loses its set while the unit's gate is off.
     - serious
     - Release 1.2's flip-flop takes its clock from a leaf of the ungated
       ``hclk`` tree, listed in the ``[frozen]`` table's reason, and its
       reset from the ``hresetn`` buffer tree, and stays on its chain.
       Full-layer releases hang some spares on ungated trees. Done in the
       release run: ``frozen`` passed with that one clock sink listed,
       and chain 7 shifted through the flip-flop.
     - the sign-off of release 1.2 (``frozen``, ``equiv``, ``gatesim``),
       ``make check-scan`` on the edited database, ``make check-clocks``
       with the flip-flop among the ``hclk`` pins
   * - W4
     - ``make signoff`` and ``make handoff`` built and described release
       1.1's database alone, so the chip would get views without the edit.
     - serious
     - The sign-off, every own check and the hand-off views read the edited
       database in ``build/eco``. Done: the release run gave SIGNOFF PASS,
       and ``make handoff`` and ``make handoff-compare`` passed on it.
     - release 1.2's ``make signoff``, ``make handoff`` and
       ``make handoff-compare``
   * - W5
     - The release 1.1 record said its commit was not built from empty
       while its own later section records that build, and the
       integration notes gave an insertion delay that no run gave, without
       saying whether the clock pin's driver was counted.
     - minor
     - The stale line is gone, and the integration notes' insertion table
       comes from the run named beside it, with its definition: every
       flip-flop and SRAM clock pin, the port's driving cell not counted.
       Done: the arcs matched flat timing within 0.01 ps on the edit.
     - ``make handoff-compare``, which now also holds the models' clock-tree
       arcs against flat timing, and ``make handoff-compare-fault`` with one
       arc moved by 50 ps
   * - X1
     - About 350 of u_ahb's 445 ``hclk`` flip-flops sit behind the
       configuration gate, which is off while the rx reset flag is high,
       so a spare flip-flop there misses a short ``rst_rx_n`` pulse with no
       AHB traffic, and ``equiv`` proves the gate as an enable and fails.
     - serious
     - All four ``hclk`` spare flip-flops are behind that gate, so the one
       nearest the STATUS decode moves its clock pin to the nearest ungated
       ``hclk`` leaf (W3).
     - the bench's run ``status`` (an rx reset with no bus traffic, pulses
       shorter than an ``hclk`` cycle) and ``equiv``
   * - X2
     - A mux selected by the address decode alone drives ``hrdata[4]`` high
       in a write's data phase or after an idle cycle at the STATUS offset,
       where the RTL drives 0.
     - serious
     - The mux's select is the NOR of the inverted read strobe and the
       inverted STATUS decode, high only in a read data phase at STATUS.
     - ``equiv`` and ``rtl``
   * - X3
     - The locked bench reads ID version 1 and knows no ``STATUS[4]``, so
       ``lock`` fails on release 1.2's bench, and a locked release 1.2
       bench would fail the older releases.
     - serious
     - The lock holds the limits alone for this release, and the bench
       returns to it afterwards. Older releases are rebuilt without the
       lock beside them.
     - release 1.2's ``lock`` check
   * - X4
     - A new ten-bit decode of the STATUS offset needs more gates than two
       groups hold, and the flow fills buffers to exactly eight loads, so
       two more loads and a diode pass the kit's fanout limit.
     - serious
     - The edit taps nets that exist, found by simulating the released
       netlist (``eco/release-1.2/nets.py``), each the one of its function
       with the fewest loads, and refuses a net whose loads with the new
       ones and one diode pass 8.
     - the sign-off's ``electrical`` check
   * - X5
     - The shared routing procedure destroyed and rerouted each tapped net
       whole on Metal2 to Metal5, and the router rewired nine neighbours,
       so every mask from Via1 to Metal5 could change unseen.
     - serious
     - The edit routes on Metal1 to Metal4 alone, holds every other net as
       fixed wiring while it routes, and adds branches to tapped nets.
       ``[frozen] layers`` holds Via4, Metal5, TopVia1 and TopMetal1.
     - ``frozen`` with ``layers`` (passed in the release run), and the
       count of changed masks by layer (7: Metal1 to Metal4, Via1 to Via3)
   * - Y1
     - An ``rst_rx_n`` fall from 20 ns before to 40 ns after the end of a
       register write's data phase clears the rx side's acknowledge while
       the ``hclk`` side still sees it, so the hold registers load under a
       pending request and ``a_hold_acknowledged`` fires. With a pulse
       under about 9 ns inside the data phase, the rx side can capture the
       hold registers as they load, and an entry to acquire in the next 3
       to 4 ``clk_rx_d2`` cycles copies the mix. Release 1.1 is the same.
     - minor
     - Fixed in the RTL for the full-layer release. While ``u_ahb`` sees an
       rx reset it holds the configuration request at 0, and the rx side
       moves neither the configuration nor the status handshake until the
       echo of its reset flag has fallen, so both restart from 0. A load
       before ``u_ahb`` sees the reset is harmless, since the rx side takes
       nothing while its reset flag is up, and ``a_hold_acknowledged``
       allows it then.
     - ``make check-config-race`` (all five trials), and the assertions
       ``a_hold_acknowledged`` and ``a_restart_at_rest``
   * - Z1
     - Bursts whose arming index equals the last burst's trigger modulo
       2^16, or a burst after ``hresetn`` cut one as its NCO started, are
       derotated from a start about 833 samples early and lost, because
       ``start_hit`` is loaded on the arming edge from the last burst's
       trigger and kept through the closed gate.
     - serious
     - ``start_hit`` and ``start_delay`` are cleared while ``u_derot`` is
       disarmed.
     - the bench's run ``rearm`` (a chain of bursts across the index wrap,
       ``hresetn`` cuts around the NCO start)
   * - Z2
     - After an rx reset the receiving side takes the configuration set
       sent before the reset, because ``config_request`` on ``hclk`` keeps
       its value while ``config_ack`` is cleared, and the status handshake
       has the same fault. Y1 is the same cause.
     - serious
     - As Y1: both handshakes restart from 0 after an rx reset.
     - the bench's run ``rearm`` (the set written during an rx reset, at both
       parities of the request toggle) and ``make check-config-race``
   * - Z3
     - With ``m_axis_tready`` held low across an rx reset, every later burst
       is dropped until the sink has read the old words, because the write
       side waits for the ``hclk`` side's drain and close.
     - serious
     - The ``hclk`` side queues the write pointers as a stop for every rx
       reset and acknowledges at once, drains to each stop in turn, closes
       the burst that its reset cut and reads on. The queue holds 16 stops,
       as many as the data FIFO's admission rule allows, so any number of rx
       resets while the sink holds older words leave the write side ready.
     - the bench's run ``rearm`` (stalled sink across one, two and three rx
       resets, with bursts cut behind an earlier stop and a reset with
       nothing written, order at the ports), the ``u_cdc`` unit cases
       ``reset_rx_stalled_twice``, ``_cuts``, ``_many`` (16 stops) and
       ``_random``, the assertions ``a_write_after_stop``,
       ``a_close_after_stop``, ``a_stop_room`` and ``a_stops_in_drain``
   * - Z4
     - At offsets near 100 kHz the peak search can take the peak a period
       early (the metric 8 (max + min/2) errs by up to 11.8% with the angle)
       or a period late (seven preamble periods and the first period of
       filler or sync word pass the true peak by up to 4.8% even with an
       exact magnitude), and every estimate is then wrong.
     - serious
     - Metric max(7L + 6S, 9L + 2S), within 3% of ``|C|``, and a peak search
       anchored on the correlation of the best window's first period.
     - the bench's run ``sync`` (49 noise-free bursts at the edges of the
       offset range, with filler), the unit case ``anchor``, the model sweep
       in the specification (Detector, peak search)
   * - Z5
     - Random payload at amplitude 1,024 reaches metrics above the reset
       threshold 0x0800, so a payload on air during acquisition is taken for
       a preamble and the next burst can be lost.
     - serious
     - ``DETECT_THRESHOLD`` resets to 0x0F00, between the largest random
       payload metric at 1,024 and the lowest preamble peak at 700.
     - the bench's run ``windows`` (another terminal's bursts ahead of the
       receiver's own, at the default threshold)
   * - Z6
     - A payload that repeats a short pattern close to the preamble's
       (words of 0xCCCC_CCCC reach 4.14 A) is taken for a preamble at the
       default threshold; with the last five of another terminal's 40 words
       set to that pattern, the ``windows`` run lost 13 of 14 own bursts.
     - minor
     - None in the design: no threshold on the correlation metric separates
       such a payload at 1,024 from the weakest preamble at 700. The
       interface states that the default holds for random (scrambled)
       payloads and gives the pattern's figure.
     - none; the figure comes from the model and a copy of the ``windows``
       case, not from a committed run
