=======================================
Hannayite-BRX receiver: specification
=======================================

The design
==========

``brx`` is the burst-mode SOQPSK-TG receiver of an airborne TDMA telemetry
transceiver, built in IHP SG13G2 for 34 Mb/s bursts. The DDC next to it
delivers one complex sample per ``clk_rx`` cycle (136 MHz, four samples per
bit). Each sample goes two ways. It is written into a replay line that
delays it by 2,024 samples, and it is decimated to two samples per bit for
the preamble detector. The detector finds the burst's preamble, estimates
the frequency, timing and phase offsets, and loads the estimates before the
delayed preamble leaves the replay line. The delayed samples are then
derotated, interpolated to the burst's bit timing and decided by a 4-state
trellis detector, one bit per ``clk_rx_d4`` cycle. A framer finds the sync
word, packs the payload into 32-bit words and sends them, followed by a
descriptor with the estimates, through asynchronous FIFOs to ``hclk``.
An AHB-Lite slave on ``hclk`` holds the configuration and status.

The block is implemented flat as one level, ``brx``, with nine two-port
SRAMs (``RM_IHPSG13_2P_256x32_c2_bm_bist``). It was planned at about
32,000 placed cells and synthesises to about 44,000 (see Unit sizes).
We keep it flat because the three related clock trees have to be balanced
against each other at every crossing register, and a partition boundary
would put a fixed latency in the middle of them.

The ports, the register map and the stream formats are in the interface
document. This document covers the inside of the block.

Data flow
---------

.. code-block:: text

   rx_i/rx_q --> u_in --+--> u_replay (8 SRAM banks, D = 2,024) --> u_derot --> u_interp --> u_trellis --> u_sync --> u_cdc --> m_axis_*
               clk_rx   |        clk_rx                            clk_rx      clk_rx_d2    clk_rx_d4      clk_rx_d4   hclk      desc_*
                        |                                             ^            ^
                        +--> u_hb --> u_detect (u_ram_pre) ------------+------------+  estimates
                           clk_rx_d2    clk_rx_d2

   AHB-Lite <--> u_ahb (hclk) <--> configuration and status (clk_rx_d2)

Unit sizes
----------

=============  ===================  ===============================================================  =======  ==========
Unit           Clock                Function                                                         Planned  Unit synth
=============  ===================  ===============================================================  =======  ==========
``u_clkgen``   ``clk_rx``           phase counter, three root clock gates, rx reset synchroniser     40       12
``u_in``       ``clk_rx``           input registers, sample counter, slot window, replay writes      900      676
``u_hb``       ``clk_rx_d2``        half-band decimator, 4 to 2 samples per bit                      2,500    1,803
``u_replay``   ``clk_rx``           eight SRAM banks, two-cycle read capture, 8:1 read pipeline      2,000    1,502
``u_detect``   ``clk_rx_d2``        sequencer, preamble buffer, correlator, peak search, estimators  8,000    8,960
``u_derot``    ``clk_rx``           24-bit NCO, sine and cosine, complex multiplier                  4,500    5,396
``u_interp``   ``clk_rx_d2``        cubic Farrow interpolator, 4 to 2 samples per bit                3,000    6,543
``u_trellis``  ``clk_rx_d4``        PAM matched filters, 4-state ACS, 64-bit register exchange       8,000    4,406
``u_sync``     ``clk_rx_d4``        sync-word search, word packing, descriptor, admission            1,500    1,576
``u_cdc``      ``clk_rx_d4``, hclk  data and descriptor FIFOs, Gray pointers                         1,500    3,710
``u_ahb``      ``hclk``, clk_rx_d2  AHB-Lite slave, configuration and status crossings               1,200    1,270
=============  ===================  ===============================================================  =======  ==========

The planned total is about 33,000 cells. The first synthesis of the whole
block (run record "First synthesis and the matched-filter span") gives
44,270 cells at ``MF_SPAN_BITS`` = 4 and 43,797 at 3, with the nine SRAMs
and without the buffers that ABC inserts, which the floorplan stage
removes. The last column is each unit's own Yosys synthesis at span 3,
unplaced and without scan, and without the SRAMs. It is mapped to the slow
Liberty for all units but ``u_sync``, ``u_cdc`` and ``u_ahb``, which are
counted in generic cells. ``u_sync`` includes its ``clk_rx_d4`` copies of
the active set and the estimates. ``u_interp`` is over its estimate
because its six multiply-adds of 8 by 13 to 15 bits find no full-adder
cell in the library, and ``u_cdc`` because its 1,056 storage flops are
fixed by the FIFO sizes. The table is release 1.0's. For release 1.3 the
detector's new metric and peak search take ``u_detect`` from 8,981 to
10,296 cells in the same kind of synthesis.

The matched filters' coefficients are constants and each tap is an adder
tree. We first expected ``MF_SPAN_BITS`` to move about 1,500 cells per bit
of span. The unit's own synthesis gives about 380 (4,406 cells at span 3,
5,551 at span 6) and the whole block about 470, and the bit error rate is
the same from 3 to 6. ``MF_SPAN_BITS`` is therefore 3, which comes nearest
32,000 cells, although no span in the accepted range reaches it. It is a
parameter with its default in ``brx_pkg`` and is not overridden at the
top.

SRAMs, clock gates and synchronisers are only instantiated through the
wrappers ``brx_sram_2p``, ``brx_clock_gate`` and ``brx_sync``. Each unit
has one ``brx_clock_gate`` (``u_gate``) per clock it uses.

Clocks
======

=============  =========  =================  ================  ===================================
Clock          Period     Setup uncertainty  Hold uncertainty  Source
=============  =========  =================  ================  ===================================
``clk_rx``     7.353 ns   0.221 ns           0.050 ns          port, west edge
``clk_rx_d2``  14.706 ns  0.442 ns           0.050 ns          ``u_clkgen/u_gate_d2``, edges 1 2 5
``clk_rx_d4``  29.412 ns  0.883 ns           0.050 ns          ``u_clkgen/u_gate_d4``, edges 1 2 9
``hclk``       20.000 ns  0.600 ns           0.050 ns          port, east edge, asynchronous
=============  =========  =================  ================  ===================================

The setup uncertainty is 3% of each period. ``hclk`` is asynchronous to the
other three.

Dividers
--------

The dividers are clock gates, not toggle flops. ``u_clkgen`` holds a
two-bit phase counter on the ungated ``clk_rx`` and three identical
integrated clock gates (``sg13g2_slgcp_1``) side by side:

* ``u_gate_root`` is always enabled and gives ``clk_rx_root``, the clock of
  all ``clk_rx`` registers and ``clk_rx`` unit gates.
* ``u_gate_d2`` is enabled while ``phase[0]`` is 1 and passes one
  ``clk_rx`` edge in two.
* ``u_gate_d4`` is enabled while ``phase`` is 3 and passes one edge in
  four.

Because the registers of all three clocks see the same gate cell between
the pin and its tree, the dividers' own delay is matched in the root tree by
construction. A divided clock is high for half a ``clk_rx`` period, and all
registers in the block are rising-edge. The generated clocks are declared on
the gates' outputs with ``-edges``, which gives STA the real waveforms. Every
``clk_rx_d4`` edge is also a ``clk_rx_d2`` edge, as those waveforms assume.

The phase counter is free-running. Because the gates pass the edge that
follows an enabled cycle, a ``clk_rx_d2`` edge is the ``clk_rx`` edge after
which ``phase`` is 0 or 2, and a ``clk_rx_d4`` edge is the one after which it
is 0. Counting from edge 0, at which the synchronised reset is released
(the second ``clk_rx`` edge after ``rst_rx_n`` rises):

====================  ====  ====  ==  ====  ======  ====  ==  ====  ======
``clk_rx`` edge       0     1     2   3     4       5     6   7     8
``phase`` after edge  0     1     2   3     0       1     2   3     0
divided clock edges   none  none  d2  none  d2, d4  none  d2  none  d2, d4
====================  ====  ====  ==  ====  ======  ====  ==  ====  ======

The raw sample index ``n`` (32 bits, in ``u_in``) counts ``clk_rx`` cycles
from reset and starts on the same edge as ``phase``. The sample registered
at the edge after which ``phase`` is ``p`` therefore has ``n mod 4 = p``,
and the later units rely on this to find bit and pair boundaries.

The counter is reset by the synchronised rx reset and held at zero while
``scan_mode`` is high. It is the only register off the scan chains. The
first ``clk_rx_d2`` and ``clk_rx_d4`` edges after reset and after scan
therefore come on a fixed ``clk_rx`` edge. Assertions in ``u_clkgen`` count
the edges of both divided clocks against ``clk_rx`` (over any four
``clk_rx`` edges, exactly two ``clk_rx_d2`` edges and one ``clk_rx_d4``
edge, each at its phase), and the bench's ``dividers`` run shows the
phase after reset and after scan shift.

Modes
-----

=========  =============  ===========  =================================================================
Mode       ``scan_mode``  ``scan_en``  Clocks
=========  =============  ===========  =================================================================
``func``   0              0            ``clk_rx`` 7.353 ns, divided clocks as above, ``hclk`` 20 ns
``shift``  1              1 (a port)   ``clk_rx`` and ``hclk`` at 40 ns, the d2 and d4 gates forced open
=========  =============  ===========  =================================================================

In ``func`` both are held at 0 by case analysis. In ``shift`` only
``scan_mode`` is, at 1. ``scan_en`` is left free there and timed as an input
port under the scan budget, against both ``clk_rx`` and ``hclk``, so that its
paths to the scan multiplexers and to the unit gates' test enables get setup
and hold checks. In ``shift`` the d2 and d4 root gates are forced open through
their test enable (``scan_mode``), and each unit gate through its test enable
(``scan_en``).
All registers of the rx family are then clocked on each ``clk_rx`` edge. The
rx reset synchroniser is bypassed in scan mode so that the ``rst_rx_n`` pin
controls the domain directly.

The phase counter restarts from 0 when ``scan_mode`` falls, but the sample
counter and the other registers leave scan with the chain's contents. A
functional rx reset must therefore follow scan before the block receives.

Units
=====

Input, u_in
-----------

``u_in`` registers ``rx_i``, ``rx_q`` and ``rx_valid``, with I and Q zeroed
while ``rx_valid`` is low, and keeps the free-running 32-bit sample counter
``n``. The slot window is open while the receiver is enabled and either
``WINDOW_ALWAYS`` is set or ``(n - WINDOW_START) mod 2^32`` is less than
``WINDOW_LENGTH``. The modular compare handles the counter's wrap after
31.6 s. ``window_open`` is aligned with the input register.

The pair registers for ``u_hb`` load samples 2k and 2k+1 on the ``clk_rx``
edges that are also ``clk_rx_d2`` edges and hold them for two cycles, and
``u_hb`` captures them at the next ``clk_rx_d2`` edge. The crossing is
register to register with no logic. Each sample is also written into the
replay line at address ``n mod 2048``.

Half-band decimator, u_hb
-------------------------

``u_hb`` takes two raw samples per ``clk_rx_d2`` cycle and gives one
decimated sample ``x(m)``, 16-bit signed I and Q at 16 times the raw scale
(unity DC gain, rounded, saturating). Each output carries ``x_index``, the
raw index of its centre tap, which is always even. The 11-tap half-band
filter has the coefficients 4, -18, 78, 128, 78, -18 and 4 over 256 on the
taps -5, -3, -1, 0, 1, 3 and 5, built from shifts and adds. Its passband
ripple is 0.074 dB up to 0.15 of the raw sample rate (0.6 of the bit rate),
and its stopband is at least 41.3 dB down from 0.35, the band that folds
onto the signal.

The output with ``x_index = c`` is registered at the ``clk_rx_d2`` edge at
which sample c + 16 enters ``u_in``. ``x_valid`` marks a new output, and it
stays low until the gate has passed the ten edges that fill the pipeline,
so stale taps never reach the detector.

Replay line, u_replay
---------------------

The replay line delays the raw samples by D = 2,024 samples, with the
memory organisation given under Memories. The sample that enters ``u_in``'s
input register at edge E leaves on ``rep_*`` at edge E + 2,029 (D and five
register stages). The word carries no index, and ``rep_index`` (``n - 2029``)
comes from a counter on the ungated clock and steps by exactly one per
cycle. ``rep_valid`` is the stored valid bit, held low until the gate has
passed all edges since the sample was written. After reset and after each
re-enable the line is therefore empty for 2,028 cycles, and no sample comes
from an unwritten SRAM row.

Detector, u_detect
------------------

``u_detect`` takes one decimated sample per ``clk_rx_d2`` cycle while it
acquires. The sequencer, with the watchdog and the two counters, runs on
the ungated ``clk_rx_d2`` so that it sees the window while idle. The rest,
with both ports of ``u_ram_pre``, runs behind the unit's gate, which is
enabled whenever the next state is not idle.

A sample is taken when ``x_valid`` is high in acquire, and ``x_index`` must
step by exactly 2 between samples (an RTL assertion). The tap line shifts
without an enable, so a missing ``x_valid`` after the first sample flushes
the running sum and the peak search and restarts the fill. The one
exception is the cycle that hands a confirmed peak to the estimators, in
which a missing sample is ignored. The rule at the ports is in the
interface document, section Samples and clocks.

*Running sum.* The preamble is the 16-bit pattern 0xCD98 sent eight times,
so one period is 32 decimated samples. ``u_ram_pre`` is a 256-sample delay
line, and the sample leaving it updates the running sum

.. math::

   S(m) = S(m-32) + x(m) - x(m-256)

which holds the sum over the last eight periods at each phase of the
period. It is formed on ``x >> 7`` and is exact in 12 bits. ``S(m-32)``
comes from a 32-deep register delay that is also the correlator's tap
line.

*Correlator.* ``C(m)`` correlates the 32 values of ``S >> 5`` with one
period of the reference preamble at two samples per bit, quantised to the
phases 1, j, -1 and -j so that each tap is one add or subtract. The adder
trees are registered after levels 3 and 6. With L and S the larger and the
smaller of ``|Re C|`` and ``|Im C|``, the metric

.. math::

   M(m) = \max(7L + 6S,\; 9L + 2S)

is two CORDIC vectoring steps in closed form, and it reads between 8.94 and
9.22 times ``|C|`` whatever the angle of ``C``. It is 16 bits wide and
reaches the peak search 10 cycles after its sample. ``DETECT_THRESHOLD`` is
in the units of ``M``. Noise levels below are relative to amplitude 1024:

==================================================================  ============
Input                                                               Metric ``M``
==================================================================  ============
burst at amplitude A (raw LSB), at the peak                         about 7.5 A
amplitude 1024, 15 dB, mean over 200 bursts                         7,723
amplitude 1024, 15 dB, lowest over 200 bursts                       6,207
amplitude 700, 15 dB, 100 kHz either way, lowest over 3,000 bursts  3,952
random payload at 1024, 15 dB, largest in 20 million samples        3,740
payload of 0xCCCC_CCCC words at 1024, no noise, 0 Hz                4,242
noise only at 15 dB, largest in 100,000 samples                     543
noise only at 0 dB, largest in 100,000 samples                      2,771
==================================================================  ============

The payload row counts every metric whose window lies wholly in the random
payload of 9,000 bursts of 40 words, at offsets up to 100 kHz either way.
The default threshold of 3,840 lies between these two rows, 2.9% below the
lowest preamble peak at amplitude 700 and 2.7% above the largest payload
metric at 1024. Those are the extremes. In the bulk, 99.9% of the peaks at
700 and 100 kHz are above 4,024, and 99.99% of the payload metrics at 1024
are below 2,560. A payload that repeats a short pattern close to the
preamble's is not covered: words of 0xCCCC_CCCC reach 4.14 A, above the
weakest preamble, and the interface states this limit.

*Peak search.* The search is armed by the first metric above the threshold
from sample 255 of the acquisition on, which keeps it inside the fill rule.
It keeps a best metric with the metrics just before and after it, and
confirms it once 34 metrics have followed. The accumulated correlation also
peaks a period either side of the top. The peak before sums seven preamble
periods and one of noise, and the peak after sums seven preamble periods
and the first period after the preamble (filler bits or the sync word). A
frequency offset turns the eight period vectors apart, by 0.30 rad a period
at 100 kHz, and that takes the top peak down more than its neighbours. The
peak before then comes within a few percent of the top, and the peak after
can pass it by up to 4.8% (the largest over every 16-bit start of a filler
at 100 kHz either way). The metric alone therefore cannot find the
preamble's last period, and the search looks at where the preamble starts.

While metrics follow a best one, the first period of its window leaves the
running sum. The search correlates the leaving samples with taps 8 to 31 of
the reference, one per metric up to the 24th, and then compares the
magnitude of the sum (max + min/2) with 3/16 of the best metric. For the top
peak that period is the preamble's first, and for the peak before it is
the noise ahead of the preamble. A best that passes is anchored, and from
then on only a metric of at least 9/8 of it takes its place. That keeps
out the peak after whatever follows the preamble, and it still frees a best
that noise anchored while the window held five preamble periods or fewer,
since each further period adds at least 15% to the peak there. A best that
is not anchored gives way to any larger metric, and from the 27th metric
after it to a rising one of at least 3/4 of it. So the top peak takes over
from the one before whatever the metric's ripple and noise.

The margins come from the model over 20,000 bursts at each noise level,
with amplitudes from 700 to 1,400, offsets up to 100 kHz either way (a
quarter of them at 100 kHz), any timing and phase, and after the preamble
the default sync word, 32 random filler bits or a random sync word:

=====  ==================  ===================  =====================  =================  =================
Es/N0  Top peak confirmed  First period at the  First period at the    Peak after / top,  Top / peak
                           top peak, lowest     peak before, highest   highest            before, lowest
=====  ==================  ===================  =====================  =================  =================
none   20,000              1.75 x limit         0.33 x limit           1.039              1.046
20 dB  20,000              1.69 x limit         0.56 x limit           1.036              1.031
15 dB  20,000              1.61 x limit         0.78 x limit           1.034              1.024
=====  ==================  ===================  =====================  =================  =================

Each rule therefore holds with a margin at 15 dB: 1.61 and 1.28 for the
anchor, at least 7% below the 9/8 that could free an anchored top peak, and
37% above the 3/4 at which the top peak takes over. At 10 dB the top peak
is confirmed in 9,997 of 10,000 bursts, and the other three anchor a
period early.
``est_peak_index`` is the ``x_index`` of the peak sample ``x(m0)`` and
``est_peak_mag`` its metric.

The estimators and the sequencer have sections of their own.

Derotator, u_derot
------------------

``u_derot`` runs on ``clk_rx`` at four samples per bit. Its 24-bit NCO phase
accumulator is a one-cycle loop (``acc <= acc + est_freq``), cleared once at
the start of a burst, and the start phase ``2^8 est_phase - 4 est_freq`` is
added one register after the loop to keep a single adder in the loop. For
the sample with raw index ``n`` the phase is

.. math::

   \varphi(n) = 2^8 \cdot \mathrm{est\_phase} + \mathrm{est\_freq} \cdot (n - \mathrm{est\_start}) \;\mathrm{mod}\;2^{24}

and the sample is multiplied by ``exp(-j phi)``. The NCO starts when the
replay index reaches ``est_start - 6``, so the phase is exact from
``est_start - 4`` on, which gives the interpolator its history before
``T0``. The NCO counts cycles, not indices, and an RTL assertion checks
that ``rep_index`` steps by one per cycle during a burst. The start
compare and its delay line are cleared while the unit is disarmed, so each
burst starts from its own trigger whatever the last burst left when the
gate closed.

Sine and cosine come from one quarter-wave table of 256 entries of 11 bits,
addressed by the top 10 bits of the phase and read twice. The entries are
``round(2047 sin((k + 0.5) pi / 512))``, taken at the middle of each step,
so truncating the phase rounds it. The phase error is at most pi/1024 (a
spur near -55 dBc), far below the detector's noise, and the table is
smaller than a pipelined CORDIC and adds no latency. The product takes two
multiplier stages and is shifted right by 7 with rounding and saturated to
16 bits, which is 16 times the raw scale (gain 2047/2048).

The final product adder lands directly on ``clk_rx_d2`` registers in
``u_interp``. The derotator makes one sample per ``clk_rx`` cycle and the d2
register takes two per ``clk_rx_d2`` cycle, so the last stage has two lanes.
The even sample's partial products are held in a second ``clk_rx`` register
set that loads every other cycle, and each lane has its own final adder
(``lane0`` is raw sample 2j, ``lane1`` is 2j+1). Everything before those
adders is registered on ``clk_rx``, so each crossing path holds one 24-bit
adder with its saturation and one ``clk_rx`` period. When the replay
index's parity is the other way round against ``phase``, the samples pass
one extra held register. ``u_derot`` takes 4 to 6 cycles from ``rep_*`` to
the d2 register.

Interpolator, u_interp
----------------------

``u_interp`` is a cubic Lagrange interpolator in Farrow form on
``clk_rx_d2``. It produces ``y(m)`` at raw position ``T0 + 2m``, with
``T0 = est_start + est_tau/256``. The fraction ``mu = (est_tau mod 256)/256``
is the same for a whole burst, and ``est_tau[9:8]`` gives the integer part.
Each output uses the four raw samples around its position. ``y(2k)`` and
``y(2k+1)`` are the two samples of bit k, and ``y(2k)`` falls at the centre
of bit k's frequency pulse. The branch filters form the Lagrange
coefficients (one constant multiply by 10,923/2^16 for the cubic term), and
three Horner steps in ``mu`` give the output, rounded at each step and
saturated to 16 bits. The reference model defines the arithmetic bit for
bit.

The trellis captures one pair per ``clk_rx_d4`` edge, and a burst can
arrive at any of four raw phases within a bit. ``u_interp`` therefore
delays its output by zero or one ``clk_rx_d2`` cycle so that the pair at
every ``clk_rx_d4`` edge is exactly (``y(2k)``, ``y(2k+1)``). Without this,
a burst that arrives two ``clk_rx`` cycles later than another would pair
the second half of one bit with the first half of the next. The choice is
made once per burst when ``y(0)`` is formed, from the phase counter, which
``u_interp`` takes from ``u_clkgen``. ``y_first`` marks the pair of bit 0,
and ``y_valid`` is high on each capture from then to the end of the
burst. The unit takes 6 ``clk_rx`` cycles, or 8 with the delay, and with
the derotator at most 14, the two budget rows together.

Trellis detector, u_trellis
---------------------------

``u_trellis`` uses the two-pulse PAM approximation of SOQPSK-TG. The pulses
are fitted by least squares to the modulator's waveform at two samples per
bit (residual -28 dB) and cut to ``MF_SPAN_BITS``. Each matched filter is
one shift-and-add tree of 6-bit constant taps over ``y[15:6]``, rounded to
10 bits.

The trellis runs on the precoder's input bits, with the state
``(a(n-1), a(n-2))``, and the decided bits are the transmitted bits with no
differential decoding. The branch metric is the real correlation of the
filter outputs with the pseudo-symbols, without an energy term. Path
metrics are 15 bits and compared modulo 2^15, which is safe because the
candidate difference is bounded by 9,216. The add-compare-select closes in
one ``clk_rx_d4`` cycle. The survivor path is a register exchange of four
states by 62 bits, the two newest bits being the state itself, and the
decided bit is the oldest bit of state 0, 63 bits back. A traceback memory
would decide each bit 1.5 to 2 times later, which the latency budget does
not allow. One bit per ``clk_rx_d4`` cycle leaves in transmit order, from
bit 0 of the preamble, with ``bit_first`` on bit 0.

The model's bit error rate over the sync word and payload of 16-word
bursts, with the timing and phase errors applied at full size and a random
sign, is the same at all spans:

=====  ============  ===========  =====================  ===================
Es/N0  Timing error  Phase error  Errors at span 4       Spans 3 and 6
=====  ============  ===========  =====================  ===================
10 dB  0             0            79 in 57,600 (1.4e-3)  80 and 82 in 57,600
12 dB  0.1 raw       5 deg        2.6e-4                 not run
15 dB  0             0            0 in 172,800           0 in 172,800
15 dB  0.1 raw       5 deg        0 in 172,800           0 in 172,800
15 dB  0.25 raw      10 deg       1.2e-4                 not run
15 dB  0.5 raw       15 deg       1.1e-3                 not run
20 dB  0.1 raw       5 deg        0 in 172,800           0 in 172,800
=====  ============  ===========  =====================  ===================

The payload is clean at the testbench's level with a few dB of margin, but
little more phase error is allowed. A floating-point detector gives the
same figures, and the fixed-point formats cost nothing measurable.

``bit_first`` comes 66 ``clk_rx_d4`` cycles after the capture of
``y_first`` at spans 3 and 4, and 67 at spans 5 and 6. The clock must run
at least ``MF_SPAN_BITS`` cycles with ``y_valid`` low before ``y_first``
and about 65 cycles after the last payload pair, and the next burst must
start at least 64 bits after it. ``en_datapath`` covers the first two, and
the guard time of 680 bits the third.

Framer, u_sync
--------------

``u_sync`` (module ``brx_framer``) keeps local ``clk_rx_d4`` copies of the
active set and the estimates, so each path from ``u_detect``'s held
``clk_rx_d2`` registers ends in a single register. It starts a burst at
``bit_first`` while ``est_valid`` is high and searches for the 64-bit sync word with at most the
configured number of bit errors. A candidate ending at bit c (bit 0 counts
as 1) is accepted while 64 <= c <= the search limit, and the first match
wins. The decision comes three ``clk_rx_d4`` cycles after the bit, and the
payload bits that arrive meanwhile are taken from the search register, so
the payload path adds no delay. With no match by the limit the burst ends
as abandoned (``burst_done`` with ``burst_no_sync``) and nothing is
written.

A burst whose sync word is found is admitted or dropped whole, by the rule
in the interface document, section Admission and a full FIFO, and a
dropped burst ends at once. An admitted burst is packed into
``FRAME_LENGTH`` words (0 counts as 1), first received bit in bit 31. Each
word is written on the ``clk_rx_d4`` edge after its last bit, the four
descriptor words follow on the next four cycles from the held estimates,
and ``burst_done`` on the cycle after. The unit's gate stays open while a
burst is in progress, and nothing is cut when ``en_datapath`` falls.

Output FIFOs, u_cdc
-------------------

``u_cdc`` holds a data FIFO and a descriptor FIFO of 16 entries of 33 bits
(word and ``tlast``), written on ``clk_rx_d4`` and read on ``hclk``. They are
asynchronous FIFOs with Gray pointers and two-flop ``brx_sync``
synchronisers. A Gray pointer is a register loaded on the same edge as its
binary pointer, so no logic sits between it and the synchroniser. The
storage has no reset, because an entry is only read after its pointer has
crossed, and the write pointers have none either, so that they survive an
rx reset. The port signals come straight from output registers.

The pointers and the reset handshakes run on the ungated clocks, because
they must see the other side's reset at any time. The storage's write clock
is enabled by ``en_datapath`` or by any write, so a burst's last words and
descriptor are stored after ``en_datapath`` falls. The ``hclk`` side is
gated only by its own activity (a FIFO not empty, a word on offer, or a
flush running) and not by the sequencer, because idle must not stop the
output while words are waiting. The FIFOs only fill when a sink holds
``tready`` low, since a burst delivers one word per 941 ns.

Each reset reaches the other side through its own request and acknowledge
pair, each request held until it is acknowledged, and the Resets section
describes what follows. After ``hresetn`` alone the write side is ready
again about 185 ns after the release, and after both resets about 264 ns
after the rx release. After an rx reset alone it is ready about 210 to
330 ns after the release, however many words the FIFOs still hold.

AHB slave, u_ahb
----------------

``u_ahb`` is a zero-wait-state AHB-Lite slave on ``hclk``. It sends the whole
configuration set to ``clk_rx_d2`` after each register write, after
``hresetn`` and after an rx reset. A transfer loads the hold registers and
toggles the request a cycle later. The receiving side (``u_ahb/u_rx``)
takes the held data into its ``cfg_*`` registers when it sees the toggle,
then toggles its acknowledge. A write during a transfer is sent in the next
one. After an rx reset ``cfg_*`` hold the register defaults until the first
transfer lands, about 26 ``clk_rx`` cycles after the release. Status goes
the other way as a snapshot of the state and the four counters, sampled
together on ``clk_rx_d2`` and taken into the ``hclk`` registers in one edge,
about every 10 ``hclk`` cycles.

From release 1.2 a sticky register on ``hclk`` keeps ``STATUS[4]``. It is
set at every edge at which the synchronised rx reset flag (the source of
``STATUS[3]``) is high, and cleared by a word write to ``STATUS`` with bit 4
of the write data at 1, with the set winning. Since the rx side holds its
reset flag until ``u_ahb`` has echoed it, no rx reset is too short to set
it. A write to ``STATUS`` is no configuration write, so it starts no
transfer.

Sequencer
=========

One sequencer in ``u_detect`` runs the receiver through four states, on
the ungated ``clk_rx_d2``. Its enables are registered from the next state,
so they change on the same edge as ``state``.

========  ====  =====================================================  ===============================================================
State     Code  Clocks enabled beyond idle                             Leaves
========  ====  =====================================================  ===============================================================
Idle      0     none (``u_in``, ``u_ahb`` and ``u_cdc``'s hclk side)   to acquire when enabled and the window is open
Acquire   1     ``u_hb``, ``u_replay``, ``u_detect``                   to estimate at a confirmed peak, to idle when the window closes
Estimate  2     ``u_replay``, ``u_detect``                             to detect when the estimates are loaded, back if they are late
Detect    3     ``u_replay``, ``u_detect``, ``u_derot`` to ``u_sync``  at ``burst_done`` or at the watchdog
========  ====  =====================================================  ===============================================================

The enables are ``en_hb`` (acquire), ``en_replay`` (any state but idle) and
``en_datapath``, which is the same signal as ``est_valid`` (detect).

In the first acquire cycle the configuration is copied into the receiver
(the ``act_*`` set and the detection threshold), and it stays fixed until
the next entry. The running sum is cleared and the preamble buffer's fill
restarts at the same time. A confirmed peak takes priority over a window
that closes in the same cycle.

Estimate ignores the window, so a window that closes just after a preamble
does not stop the estimators. If the estimates are late, the burst is
abandoned and the sequencer goes back to acquire, or to idle if the window
has closed or the receiver is disabled.

Detect normally ends at the rising edge of ``burst_done`` from ``u_sync``,
which is a one-cycle ``clk_rx_d4`` pulse. That covers the burst's end, no
sync word within the search limit (``burst_no_sync`` in the same cycle) and
a burst dropped at admission. ``est_valid`` falls on the same edge, and the
sequencer goes to acquire or idle as above. A ``burst_done`` outside detect
is ignored, which matters after an ``hclk`` reset, when the framer can still
pulse it for a burst that the sequencer has already dropped.

The watchdog is loaded on entry to detect with ``2 (L + 32 max(F, 1)) +
2048`` ``clk_rx_d2`` cycles, where L is the search limit and F the frame
length of the active set. The framer's ``burst_done`` is the only normal
exit, and a pulse that is lost must not hold the receiver in detect until
the next rx reset. 2,048 cycles cover the replay delay (about 1,010 cycles) and the
pipelines to the framer with margin. At the defaults (L = 320, F = 16) the
watchdog is 3,712 cycles, 55 us.

While ``hclk_reset_seen`` is high the sequencer goes to idle at the next
edge from any state and stays there. This is not counted.

An abandoned burst (late estimates, no sync word or the watchdog) is counted
in ``BURSTS_ABANDONED``. A burst refused at admission is counted in
``BURSTS_DROPPED``.

Back-to-back bursts are the tightest case for the sequencer, because the
next preamble must find it in acquire. The last payload bit reaches the
framer about 2,310 ``clk_rx`` cycles after its first sample came in (span
3 or 4). The word, the four descriptor words and ``burst_done`` take 6
``clk_rx_d4`` cycles more, and the sequencer leaves detect about 2,340
cycles after that sample. The next burst's preamble starts after the 8
tail bits and the 20 us guard time, 4 + 32 + 2,720 = 2,756 samples after
it. That leaves about 400 raw samples (2.9 us) in acquire before the
preamble, of which ``u_hb`` needs about 40 to warm up.

Memories
========

Replay banks
------------

The replay line holds 2,048 raw samples in eight banks ``u_replay/u_ram_0``
to ``u_ram_7``. Bank k holds the samples whose address has ``addr[2:0] = k``,
at row ``addr[10:3]``. Port A writes and port B reads, both on ``clk_rx``,
and each port of a bank is used once every eight cycles. A word is
``{7'b0, valid, q[11:0], i[11:0]}``.

Each cycle reads the sample written D = 2,024 samples earlier, at address
``(w - 2024) mod 2048 = (w + 24) mod 2048`` for write address ``w``. Because
24 is a multiple of 8, the read hits the bank being written, three rows
ahead. It does not read the address being written, which the macro does not
arbitrate. For example, the sample with ``n = 5000`` is written at address
904 (bank 0, row 113) and read 2,024 cycles later, when the write address
is 880 and bank 0 is being written at row 110.

The read path of a bank is 5.3 to 5.6 ns at the slow corner, from the clock
to ``B_DOUT``. That leaves too little of a 7.353 ns cycle to reach a register
across a channel:

=========================  =========  ==========
Term                       One cycle  Two cycles
=========================  =========  ==========
``clk_rx`` period(s)       7.353 ns   14.706 ns
setup uncertainty          -0.221 ns  -0.221 ns
skew within ``clk_rx``     -0.600 ns  -0.600 ns
clock to ``B_DOUT``, slow  -5.600 ns  -5.600 ns
left for wire and setup    0.932 ns   8.285 ns
=========================  =========  ==========

Each bank's capture register is therefore loaded two cycles after its read,
as a two-cycle multicycle path. Its load enable has exactly that spacing,
since a bank is read once every eight cycles, and an RTL assertion checks
that each capture load comes two cycles after the same bank's read and that
no bank is read on two consecutive cycles. The 8:1 selection after the
capture registers is an ordinary one-cycle pipeline.

Preamble buffer
---------------

``u_detect/u_ram_pre`` holds the last 256 decimated samples (eight periods
of 32) as ``{q[15:0], i[15:0]}``, on ``clk_rx_d2`` for both ports. With
``m`` counted from the start of the acquisition, sample ``x(m)`` is written
at address ``m mod 256``, which holds ``x(m-256)`` until then. We read that
address one cycle ahead, together with the write of ``x(m-1)`` one address
lower, to keep the read off the address being written. For example, the
write of ``x(999)`` goes to address 231, and the read in the same cycle
fetches ``x(744)`` from address 232, where ``x(1000)`` is written next.

*Fill state.* At reset and at each entry to acquire, ``S`` is cleared and
``x(m-256)`` is read as zero until 256 new samples have been written, and
no peak is accepted before then. Without this, the sum would subtract
samples it never added: unknown contents after reset, or the last burst's
preamble, which fires a detection on nothing and loses the next burst.

*Six periods.* When the peak at ``m0`` is confirmed, the buffer has taken
32 + P more samples, where P covers the correlator's pipeline and the
confirmation margin. Its oldest entry is then ``x(m0 + 32 + P - 255)``.
Seven periods would need ``x(m0-223)``, which survives only if P is zero.
Six periods need ``x(m0-191)``, which survives while P is at most 32. The
estimators therefore use the latest six whole periods, addressed back from
the peak. Writes stop when acquire ends, and at most 45 samples are written
after ``x(m0)`` (P = 13). The oldest entry left is then ``x(m0-210)``. One
assertion checks at the first read that no entry to be read has been
overwritten, and another that no write meets an estimator read.

SRAM connections
----------------

Each macro has ``A_DLY`` and ``B_DLY`` tied to 1, the bit mask all ones and
the BIST inputs inactive. Input hold binds at the slow corner, at 0.85 ns on
the address and 1.0 ns on the data (0.34 to 0.40 ns at fast). The SRAM
clock pins hang on the register tree, and the launching flop's clock to
output and the wire cover only part of this. About 0.7 ns has to be
added on each of about 380 input pins. An ``sg13g2_dlygate4sd3_1``
(16.3 um²) gives about 0.55 to 0.7 ns at the slow corner with a light load,
so each pin takes one or two. That is 6,200 um² at one per pin and 12,400
um² at two, and we plan 10,000 um². Channels A and B have 4 x 702.83 x 60 =
168,700 um² between them, and the delay cells take about 6% of that, next
to the capture and write registers.

The SRAMs could instead be clocked early, since an earlier clock at the
macro gives its inputs more hold time. At fast, where hold is repaired, the
launching flop's clock to output and the wire leave about 0.25 ns of the
0.34 to 0.40 ns to be added. But the SRAM clock pins count in the
``clk_rx`` skew target, which the release run of release 1.1 meets at
0.473 ns with OCV only after the rebalance stage (record "Release 1.1"),
so at most 0.127 ns is free, and every pin would still need a delay cell.
In that run the SRAM inputs take 718 of the 957 functional-mode hold
buffers (11,725 um², against 759 and 12,394 um² in release 1.0), about two
per pin. We therefore keep the SRAM clock pins at the register
tree's arrival and meet their hold with delay cells.

The read data leave each macro on its south edge, and some of their
loads stand a few hundred microns away across the bank rows. Extracted,
such nets reached 75 fF at the slow corner against the pins' 64 fF limit
in the second route. After placement each read-data net with a load more
than 100 um from its pin gets an ``sg13g2_buf_4`` beside the pin (69
nets in the fourth route).

Crossings
=========

==========================  ========================================  ===================  ==============================================
From                        To                                        What                 Structure
==========================  ========================================  ===================  ==============================================
``clk_rx`` ``u_in``         ``clk_rx_d2`` ``u_hb``                    sample pairs         register to register
``clk_rx`` ``u_in``         ``clk_rx_d2`` ``u_detect``                window               register to register
``clk_rx`` ``u_clkgen``     ``clk_rx_d2`` ``u_interp``                phase counter        register to register
``clk_rx_d2`` ``u_detect``  ``clk_rx`` ``u_derot``, ``u_replay``      estimates, gate      held registers and the ``est_valid`` level
``clk_rx_d2`` ``u_detect``  ``clk_rx_d4`` ``u_trellis`` to ``u_cdc``  active set, gate     held registers into d4 copies in ``u_sync``
``clk_rx`` ``u_replay``     ``clk_rx_d2`` ``u_detect``                replay index         register to register, for the late check
``clk_rx`` ``u_derot``      ``clk_rx_d2`` ``u_interp``                samples              final product adder into d2 registers
``clk_rx_d2`` ``u_interp``  ``clk_rx_d4`` ``u_trellis``               sample pairs         register and one AND gate
``clk_rx_d4`` ``u_sync``    ``clk_rx_d2`` ``u_detect``, ``u_ahb``     burst end, counters  one-cycle pulse edge-detected on d2, registers
``clk_rx_d4`` ``u_sync``    ``hclk`` ``u_cdc``                        words                asynchronous FIFOs, Gray pointers
``hclk`` ``u_ahb``          ``clk_rx_d2`` ``u_ahb``                   configuration        toggle request and acknowledge, held data
``clk_rx_d2`` ``u_ahb``     ``hclk`` ``u_ahb``                        status               toggle request and acknowledge, held data
``rst_rx_n``, ``hresetn``   other domain                              reset events         flag and echo through two-flop ``brx_sync``
==========================  ========================================  ===================  ==============================================

Related clocks
--------------

Every path among ``clk_rx``, ``clk_rx_d2`` and ``clk_rx_d4`` is timed in
both directions at one ``clk_rx`` period, with no false path or clock
group among them. A multicycle path is used only into a register whose load
enable has that spacing (the replay capture). STA applies the capturing
clock's uncertainty, which gives these budgets before derates:

===============  ========  ===========  ======  ========
Capturing clock  Period    Uncertainty  Skew    Budget
===============  ========  ===========  ======  ========
``clk_rx``       7.353 ns  0.221 ns     0.6 ns  6.532 ns
``clk_rx_d2``    7.353 ns  0.442 ns     0.6 ns  6.311 ns
``clk_rx_d4``    7.353 ns  0.883 ns     0.6 ns  5.870 ns
===============  ========  ===========  ======  ========

The worst case is a crossing into ``clk_rx_d4``, with 7.353 - 0.883 - 0.6 =
5.87 ns before 5% of OCV on the data path.

OpenSTA already gives the paths between ``clk_rx`` and either divided clock
one ``clk_rx`` period for setup and zero for hold. Between ``clk_rx_d2`` and
``clk_rx_d4`` it pairs edges two ``clk_rx`` periods apart, and a multicycle
path could only move that by whole d2 or d4 periods. The constraints
therefore cap both of those directions with ``set_max_delay 7.353``, which
keeps clock latency and the capture uncertainty and leaves hold as it is.

The derotator's lane adders into ``u_interp`` are the longest crossing by
design, one adder level after a ``clk_rx`` register.

Crossings to hclk
-----------------

Crossings to and from ``hclk`` use ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``. A Gray pointer is bound by the smaller of its
two clocks' periods, 20 ns, to keep two successive increments from meeting
at the synchroniser. A pointer on the ``hclk`` side can step once per 20 ns,
and a bound of one ``clk_rx_d4`` period (29.4 ns) would let a code that is
neither value be read. The same 20 ns bound covers the other paths into
``hclk`` whose data is qualified by a synchronised signal: the FIFO storage
read into the output registers through a 16:1 multiplexer, the reset
handshake flags, and the configuration and status hold registers.

``rst_rx_n`` is asynchronous and goes only into the synchroniser in
``u_clkgen``, so it is bound by one ``clk_rx`` period with no hold check.
``hresetn`` is timed against ``hclk`` with its 10 ns input budget.

Latency and throughput
======================

The specification's limit is 2,400 ``clk_rx`` cycles from a sample's input
to its decided bit. Because the testbench cannot see the decided bits, it
measures each word at the port, which only adds to the figure, as the
interface document defines in its section Timing at the ports. It prints
the longest as ``FIGURE latency_cycles N``.

=====================================================================  ======  =============
Stage                                                                  Budget  Units, span 6
=====================================================================  ======  =============
input registers and replay write                                       3       1
replay delay D                                                         2,024   2,024
read capture and 8:1 pipeline                                          4       5
derotator                                                              8       4 to 6
Farrow interpolator                                                    6       6 or 8
matched filters, 4 x ``MF_SPAN_BITS`` plus 4 per adder stage (span 6)  32      2 + 268
ACS                                                                    8       in the above
survivor path, 64 bits by register exchange                            256     in the above
word packing, FIFO, hclk synchroniser and output register              20      12 to 18
total at ``m_axis_tdata``                                              2,361   2,332 at most
=====================================================================  ======  =============

The budget leaves 39 cycles under the limit at the largest span. The limit
keeps each burst's tail inside the transceiver's 20 us guard time, since
2,400 cycles is 17.65 us and the budget's 2,361 is 17.36 us.

The third column adds up the units' own worst cases, in ``clk_rx`` cycles.
The replay line counts from the input register to ``rep_*``. The derotator
and interpolator together take at most 14, and the trellis captures its
input two cycles after the interpolator's output register. The trellis
gives ``bit_first`` 67 ``clk_rx_d4`` cycles after it captured ``y_first`` at
spans 5 and 6, and 66 at spans 3 and 4 (264 ``clk_rx`` cycles, 2,328 in
all). The word leaves the framer on the ``clk_rx_d4`` edge after its last
bit and reaches the port after two ``hclk`` synchroniser flops and the
output register, 12.2 to 14.9 cycles in the unit bench and 17.6 at worst
when a synchroniser resolves late.

The ``workload`` run measures 2,326 cycles at span 3 (run record "First
top-level bench on the whole RTL", and again at commit e69ed0e), which is
74 under the limit (17.10 us). Span 4 has the same trellis latency, and
span 6 adds one ``clk_rx_d4`` cycle, which only the trellis unit bench
covers. The same run measures ``bits_per_d4_cycle`` as 1.0.

The throughput is one bit per ``clk_rx_d4`` cycle. The testbench prints
``FIGURE bits_per_d4_cycle X``, the bits delivered on ``m_axis_tdata`` in the
sustained workload divided by the ``clk_rx_d4`` cycles that their input took
at four samples a bit. It is 1.0 when all bits get through.

Estimation time
---------------

The estimates must be loaded before the delayed preamble leaves the replay
line. The preamble lasts 512 raw samples, its start leaves the replay line
about D + 7 = 2,031 cycles after it came in, and the peak is confirmed 64
raw samples after the preamble's end, plus the half-band and correlator
pipelines. That leaves the estimators about 2,031 - 512 - 64 - 15, which is
about 1,440 ``clk_rx`` cycles (720 ``clk_rx_d2`` cycles).

The design's schedule is fixed. Estimate begins 46 ``clk_rx_d2`` cycles
after ``x(m0)`` was taken, and ``est_valid`` rises 283 cycles later, 658 raw
samples after ``x(m0)``. At that moment ``est_start`` is ahead of ``rep_index`` by
about 843 raw samples, a large margin. The estimates count as late
when, two cycles before ``est_valid`` would rise, ``(est_start - rep_index)
mod 2^16`` read as signed is below 14, and the burst is then abandoned.
That leaves ``est_start`` at least 10 samples ahead when ``est_valid``
rises, which the derotator needs to start 6 samples before it. An
assertion in ``u_detect`` checks that ``est_start`` is still ahead of
``rep_index`` when ``est_valid`` rises.

The 16-bit indices (``x_index``, ``rep_index``, ``est_start``) wrap every
65,536 samples (482 us). They are compared modulo 2^16, which is safe
because any two indices that are compared lie within a few thousand
samples of each other.

Estimators
==========

The estimators read ``x(m0-191)`` to ``x(m0)`` back from the preamble
buffer, oldest first, one per cycle. Each of the six periods gives a
correlation ``c_k`` (k = 0 to 5) with an eight-phase ternary reference. One
CORDIC, with 24-bit x and y, a 19-bit angle and 18 iterations at one per
cycle, does all angles, the divide and the multiplies.

*Frequency.* The angles of ``c_k`` are unwrapped, and a least-squares
slope over the six periods gives the phase step per period (64 raw
samples). ``est_freq`` is that step per raw sample in NCO units, ideally
``freq_hz / 136e6 x 2^24``.

*Timing.* A parabola through ``M`` at the peak and its two neighbours puts
the peak at

.. math::

   \delta = \frac{M_+ - M_-}{2 (2 M_0 - M_- - M_+)}

decimated samples from ``x(m0)``, by a CORDIC divide. The burst's start is
``T0 = x_index(m0) + 2 delta - 510.0`` raw samples, where the constant was
calibrated on 1,000 noise-free bursts with random timing, frequency and
phase. ``est_start`` is ``T0`` rounded down to a multiple of 4 (low 16
bits), and ``est_tau`` is the rest in 1/256 raw sample.

*Phase.* The mean angle of the six periods belongs to raw index
``x_index(m0) - 191``, and the frequency estimate carries it to
``est_start``, with a calibrated offset of -256 in 2 pi / 2^20. Derotating
by ``exp(-j phi)`` then leaves only the modulator's own CPM phase, which is
0 before bit 0.

The accuracy of the bit-true model, over 200 bursts each with frequency
offsets up to 100 kHz either way (0.003 of the bit rate), any timing and any
phase, is:

========  =========================  ===============  ===========
Es/N0     Timing (raw samples, rms)  Frequency (rms)  Phase (rms)
========  =========================  ===============  ===========
15 dB     0.095                      2.7 kHz          0.042 rad
20 dB     0.088                      1.5 kHz          0.023 rad
no noise  0.085                      0.22 kHz         0.002 rad
========  =========================  ===============  ===========

The timing error is dominated by the parabola's bias over the fractional
offset (0.085 rms without noise). The frequency error is close to the
Cramer-Rao bound for 192 decimated samples, about 2.4 kHz at 15 dB.

Payload length
--------------

The estimators are feed-forward, and nothing tracks the phase during the
payload, so a frequency error turns into a phase ramp that grows with the
distance from the preamble's centre. The trellis detector keeps its error
rate only up to about 5 degrees of phase error (see Trellis detector,
u_trellis). This limits the payload length at which the error rates of
the trellis table hold. With the rms frequency errors above, the ramp at
the last payload bit stays within 5 degrees up to about one payload word
at 15 dB and five words at 20 dB.

=============  ======================  =================  =================
Payload words  Raw samples to the end  Ramp, 20 dB rms    Ramp, 15 dB rms
=============  ======================  =================  =================
1              640                     2.5 deg            4.6 deg
5              1,152                   4.6 deg            8.2 deg
8              1,536                   6.1 deg            11.0 deg
16 (default)   2,560                   10.2 deg           18.3 deg
32             4,608                   18.3 deg           32.9 deg
=============  ======================  =================  =================

The distance runs from the preamble's centre to the last payload bit,
512 raw samples plus 128 per word, and the ramps are for 1.5 kHz (20 dB)
and 2.7 kHz (15 dB). Longer bursts are still decoded, but the error rate
near their end rises towards the rates of the trellis table at the phase
error reached there. At the default frame length and 15 dB that is past
the 15 degree row (1.1e-3). The bench's runs at 18 dB use 8-word bursts,
about 8 degrees rms at the end, and decode them without error (2,048
payload bits in ``workload``), which is too few bits to show a rate near
1e-4. No run checks 16-word bursts at 15 dB.

Resets
======

============  =========  ======================================================================
Reset         Domain     Release
============  =========  ======================================================================
``rst_rx_n``  rx family  asynchronous from the chip, synchronised to ``clk_rx`` in ``u_clkgen``
``hresetn``   ``hclk``   synchronous to ``hclk`` from the AHB system, used directly
============  =========  ======================================================================

Both resets are asserted asynchronously. ``rst_rx_n`` is synchronised by
two flops into ``rst_rx_sync_n``, which resets the registers of all three
rx clocks. Its release is timed as recovery and removal across the family.
The synchroniser runs on ``clk_rx_root``, not on the ungated ``clk_rx``, so
its output launches behind the same gate delay as the registers it
releases, and removal needs no delay cells. The phase counter on the
ungated clock is the only sink with the opposite skew, and it has a whole
period of recovery margin.

``hresetn`` is not synchronised. The AHB system releases it synchronously
to ``hclk``, and a two-flop synchroniser would hold the slave in reset
for two cycles after the master's first transfer and lose that transfer.
Its release is timed as recovery and removal within its 10 ns input budget.

A reset event of one domain reaches the other domain only as a synchronous
level through a two-flop ``brx_sync``, for assertion as well as release.
Running logic is not cleared asynchronously by the other domain's reset,
because an asynchronously asserted copy used as data can change next-state
logic inside the setup window. Each side raises a flag at its reset and
holds it until the other side has echoed it back through its own
synchroniser, so a reset shorter than the synchroniser's latency is still
seen.

==================  ==================================  ===============================================
Event               rx family                           ``hclk`` side
==================  ==================================  ===============================================
``rst_rx_n`` alone  reset, idle, register defaults      registers kept, FIFOs drained, cut burst closed
``hresetn`` alone   burst dropped, FIFO writes cleared  registers to defaults, FIFO read side cleared
both                reset                               reset, FIFO contents discarded
==================  ==================================  ===============================================

Reset of the rx family alone
----------------------------

Reception stops at once. The replay line, the half-band filter, the
detector, the datapath, the framer and the counters return to their reset
state, and the burst in progress is lost. The sequencer starts in idle.
The AHB registers keep their values. Once the rx family is out of reset,
``u_ahb`` sees this through its synchroniser and sends the whole
configuration set again. Until that transfer lands, the rx side holds the
register defaults, in which ``ENABLE`` is 0, and the receiver stays idle.

The rx reset clears only the rx halves of the two ``u_ahb`` handshakes, the
configuration acknowledge and the status request. While ``u_ahb`` sees the
reset, it holds the configuration request at 0, and its status acknowledge
follows the cleared status request to 0 as usual. The rx side moves neither
handshake until its reset flag has been echoed and the echo has fallen
(``restart_wait``). That is at least two ``hclk`` cycles after the cleared
request and acknowledge have crossed, so both handshakes restart from 0, and
no hold register set sent before the reset is taken after it. For the same
reason a hold register load that ``u_ahb`` starts before it sees the reset
does no harm. The RTL assertions ``a_hold_acknowledged`` and
``a_restart_at_rest`` hold both sides to this.

The FIFOs are not cleared by the rx reset. Their storage and write
pointers have no reset at all, and ``clk_rx_d4`` stops while the phase
counter is held, so the pointers stay frozen. The ``hclk`` side sees the
reset as a synchronised level. Three cycles later it queues the write
pointers it sees as a stop in each FIFO and acknowledges. It then delivers
the words up to the stop, closes the burst the reset cut with flagged
words, and reads on past the stop. No pointer is cleared. The write side
accepts no write until both handshakes are idle (``fifo_ready``), which
does not depend on the sink, so a burst that arrives after the reset is
admitted by the usual free counts and written behind the old words. The
sequence at the ports is given in the interface document, section Reset of
the rx family alone.

The ``hclk`` side runs a small state machine for this (``read_state``):

=====  ====  ===============================================  =====================================================
State  Code  Meaning                                          Leaves when
=====  ====  ===============================================  =====================================================
wait   0     after ``hresetn``, reads nothing                 both sides ready and both handshakes idle, or to
                                                              drain once an rx reset is taken
run    1     normal operation                                 an rx reset request has been seen for 3 cycles
drain  2     FIFOs read up to the oldest stop, new packets    FIFOs empty up to that stop
             only if rx runs
close  3     closing words loaded as needed                   nothing left to close, to drain for the next
                                                              stop or back to run when none is left
=====  ====  ===============================================  =====================================================

The three cycles before the stop is taken cover a last write whose Gray
pointer reaches its synchroniser a little after the reset request reaches
its own. An rx reset seen in wait while the ``hclk`` reset handshake is
still running is acknowledged at once, because the write side clears its
pointers for that handshake anyway.

An rx reset during drain or close is also acknowledged three cycles after
it is seen. If words were written since the last stop, that reset may have
cut a burst among them, so its stop goes into the queue behind the others
and gets its own close. Otherwise it shares the last stop. The queue holds
16 stops in each FIFO (``write_pointer_stops``). That is enough because the
framer writes a data word ahead of any descriptor word of a burst and keeps
one data entry in reserve, so each stop lies at least one data word past
the one before, and a burst is admitted only while 14 or fewer data
entries are taken. At most 15 stops can therefore follow the oldest. For
example, with the data sink stalled, 16 bursts each cut after their first
word leave 16 stops, and the 17th burst is dropped by the free count. A
full queue would hold the acknowledge back until close frees an entry. The
RTL assertions ``a_write_after_stop`` and ``a_close_after_stop`` check that
no word is written before its stop is taken and that the closing words
come only after every word before the stop, ``a_stop_room`` that a reset
never finds the queue full, and ``a_stops_in_drain`` that drain and close
always have a stop.

Reset of hclk alone
-------------------

The registers return to their defaults, and the ``hclk`` side of both FIFOs
is cleared at once. Dropping ``tvalid`` is correct here because the sink
is in the same reset. The rx family sees the reset through a
``clk_rx_d2`` synchroniser in ``u_ahb`` (``hclk_reset_seen``) and a
``clk_rx_d4`` synchroniser in ``u_cdc``. The sequencer drops any burst in
progress and stays idle until the level falls. The FIFOs' write side
clears its pointers synchronously and accepts nothing until the release has
been seen and the pointers agree. Both pointers then start at zero
together, and no stale word can be delivered.

The registers are back at their defaults, with ``ENABLE`` at 0, and the
receiver stays idle until software enables it. The receiving side of the
configuration transfer takes the defaults into its active set while it
sees the reset, and clears its acknowledge, which the reset does not reach
otherwise. The requester sends the defaults only once the echo of its
reset flag has returned, so request and acknowledge start from 0 together.
Before this was so, an acknowledge left at 1 by an odd number of transfers
made ``STATUS[2]`` fall and rise again after the reset, and let the hold
registers load while the receiving side was still taking them. The RTL
assertion ``a_hold_acknowledged`` holds the requester to this.

Both resets together
--------------------

Each domain resets itself, and the order of the two releases is free.
Nothing is drained, because the ``hclk`` side starts in its wait state and
trusts no pointer, and the FIFO contents are discarded. Neither side
accepts a transfer until both are out of reset and each has seen the
other's release. The rx side then waits for a configuration transfer as
above. Power-up is the same case.

Floorplan
=========

The outline is a rectangle 1.25 wide to 1 tall at a starting utilisation of
54%. The die is sized from the first synthesis:

.. math::

   A_\mathrm{die} = \frac{A_\mathrm{cells} + 9 \times 702.83 \times 136.97}{0.54}

The nine macros take 866,400 um². The floorplan stage reads the
synthesised cell area after it has removed the ABC buffers. At commit
aef7656 (span 3, the run of the record "Placement with repair,
timing-driven, and the clock tree") that is 696,519 um² in 44,229
instances, against the first estimate of 640,000 um². The third column is
the built design, the database of the fifth full run in the record "Third
route and full sign-off" (commit dd7f38c), with the corridors described
under Bank placement:

===========================  ===============  ===================  ======================
Item                         First estimate   Synthesis, aef7656   Third route, dd7f38c
===========================  ===============  ===================  ======================
cell area                    640,000 um²      696,519 um²          697,991 um²
core area                    2,789,600 um²    2,897,758 um²        2,899,221 um²
core width W                 1,867 um         1,902.24 um          1,903.20 um
core height H                1,494 um         1,523.34 um          1,523.34 um
corridor beside each column  none             none                 50 um
central gap                  462 um           497 um               397.5 um
bank block south edge        826 um (0.55 H)  855 um (0.56 H)      855.5 um (0.56 H)
keep-out halo, x             824 to 1,044 um  841 to 1,061 um      841.6 to 1,061.6 um
keep-out halo, y             264 to 484 um    271 to 491 um        270.8 to 490.8 um
room between block and halo  342 um           365 um               365 um
standard-cell density        34%              35%                  36%
===========================  ===============  ===================  ======================

The die is ``(cells + 866,400) / 0.54`` at 1.25:1, and W is
``sqrt(1.25 x die)``. The flow rounds W to the 0.48 um site grid and H to
whole 3.78 um rows, which gave 1,903.20 x 1,523.34 um (3,965 sites by 403
rows). That outline is the block's from RTL freeze on: the floorplan stage
sets it as such, and a later synthesis changes the starting utilisation, not
the die. Up to release 1.0 the core equalled the die. From
release 1.1 on it stands 2.88 um in from the west and east edges and 3.78 um
in from the north and south edges (see Block boundary), and the cells and
SRAMs take 54.39% of it at the floorplan stage of release 1.1 and 55.50% at
that of release 1.4 (729,879 um² of synthesised cells; record "Release
1.4").
The banks sit flush with the core's north edge and 50 um in from its west
and east edges, and the preamble buffer sits in the core's south-west
corner. The central
gap is W less two bank widths (1,405.66 um) and, in the built design, the
two corridors. The bank block is ``4 x 136.97 + 2 x 60 = 668 um`` tall,
and the standard-cell density leaves out the macros, the 220 um square of
the keep-out and the corridors. The floorplan stage reports 54.0%
utilisation with the SRAMs in the third route.

After scan replacement, port buffering, tie cells and timing repair, the
placed design at commit aef7656 had 54,488 standard cells of 877,320 um²,
60.2% with the SRAMs. Of these, 5,718 were tie cells, one for each tied
pin, and 1,495 buffers from the electrical repair. With the clock trees,
hold buffers and ECO cells, the final database of the seventh full run, in
the record "Fifth route: clean rebuild and sign-off" (commit c429c42), has
58,055 cells of 977,160 um², 63.6% with the SRAMs. The block is therefore
well above the specification's 32,000 placed cells, for the reasons given
under Unit sizes.

.. code-block:: text

   north
   +--------+-------------------------+--------------+-------------------------+--------+
   |        | u_ram_0 R0  (pins down) |              | u_ram_4 R0  (pins down) |        |
   |        |        channel A        |              |        channel A        |        |
   |        | u_ram_1 MX  (pins up)   | central gap  | u_ram_5 MX  (pins up)   |        |
   |corridor| u_ram_2 R0  (pins down) | 8:1 pipeline | u_ram_6 R0  (pins down) |corridor|
   |        |        channel B        |              |        channel B        |        |
   |        | u_ram_3 MX  (pins up)   |              | u_ram_7 MX  (pins up)   |        |
   +--------+-------------------------+   u_derot    +-------------------------+--------+
   |                                 u_interp            u_trellis  u_sync              |
   |  u_in  u_hb  u_detect              u_clkgen                      u_cdc  u_ahb      | east pins
   |  west pins                                                                         |
   |                                 +-------------+                                    |
   |                                 |  keep-out   |                                    |
   | u_ram_pre MX (pins up)          |  200 x 200  |                                    |
   +---------------------------------+-------------+------------------------------------+
   south                                                  scan pins

The sketch is not to scale. The flow places the banks with fixed
coordinates and orientations relative to the core, the west column at
x = 52.88 um and the east column ending at W - 52.88 um, with the row tops
at H - 3.78, H - 200.75, H - 339.72 and H - 536.69 um.

Bank placement
--------------

The eight banks are placed in two columns of four, flush with the north
edge. Each column stands 50 um in from its die edge, which leaves a
corridor beside it, and the central gap lies between the columns (x = 753
to 1,150 um in the third route, 755.7 to 1,147.5 um since release 1.1 moved
the core in from the die edges). From the north, row 1 is R0 (pins down),
row 2 MX (pins up), row 3 R0 and row 4 MX. Rows 1 and 2 share channel A
and rows 3 and 4 share channel B, each 60 um wide. Rows 2 and 3 sit back to
back, 2 um apart, with no channel between them. Each SRAM layout keeps its
Metal2 30 nm and its NWell 5 nm inside its edge, so that abutting banks
broke the kit's Metal2 and NWell spacing rules (M2.b, NW.b) in the kit's
full deck (record "Decap cells as fill"); 2 um is above the NWell spacing
between different nets (NW.b1, 1.8 um), and the row cut's 2 um halo keeps
cells out of the gap (design review Q12).

Channels A and B hold the capture registers, the write registers and the
hold delay cells of their four banks. Each channel opens into the central
gap at one end and into its corridor at the other. About 150 nets leave
each channel for the gap (read data of four banks after capture, the write
bus and the read addresses). A 60 um channel has 142 horizontal tracks on
each of Metal3 and Metal5 (0.42 um pitch), about 284 in all. The central
gap holds the 8:1 read pipeline, with ``u_derot`` and ``u_interp`` at its
mouth, and the paths from the banks to the interpolator stay inside the
gap and away from the keep-out.

A bank blocks Metal1 to Metal4, and only horizontal Metal5 crosses it, so
no vertical route crosses the bank block. The corridors were added after
the first placement with a clock tree (record "Placement with repair,
timing-driven, and the clock tree"), whose global route overflowed by 758,
all in gcells over the banks. With the columns flush with the die edges,
a channel could be left only through its mouth on the gap. The placer
counts wire length straight across the SRAMs and put some logic in
channel B (the derotator's sine-table registers among it), whose routes
then tried to cross bank row 4. The corridors give every channel a second
exit and carry routes round the bank block to the logic south of it.
Placement blockages keep them free of cells from the bank block's south
edge to the north edge. The gap shrinks from 497 to 397.5 um and still
holds the 8:1 pipeline. Global route has had no overflow since, from the
record "First route to GDS and full sign-off" to the fourth route (P18 in
the design review).

Preamble buffer and logic
-------------------------

``u_ram_pre`` sits in the south-west corner, MX (pins up), flush with the
south and west edges, under ``u_detect``. ``u_in``, ``u_hb`` and
``u_detect`` are placed in the west, between the preamble buffer and the
bank block. ``u_trellis`` and ``u_sync`` sit east of the gap's mouth, and
``u_cdc`` and ``u_ahb`` at the east edge, near their pins. The keep-out
lies below the main flow.

Keep-out
--------

The chip's process and supply monitor sits at die centre, which falls
inside this block. It takes a 200 um square keep-out centred at (0.5 W,
0.25 H), with a 10 um halo. The flow draws a hard placement blockage over
the 220 um square and routing blockages on Metal1 to Metal4 over the same
square. Followpins and power vias stop at its edge. Metal5 is also kept
free of the block's own routes over the square with its halo, by a routing
blockage, so that the monitor can take a via stack up to the chip's
TopMetal2. The block's TopMetal1 straps cross the square, and the monitor
takes its supply from them.

Pins
----

=====  ==============  =================  ==========================================================
Edge   Span            On the die         Pins
=====  ==============  =================  ==========================================================
west   0.35 to 0.50 H  533 to 762 um      ``rx_i``, ``rx_q``, ``rx_valid``, ``clk_rx``, ``rst_rx_n``
east   0.10 to 0.50 H  152 to 762 um      AHB, ``hclk``, ``hresetn``, both streams
south  0.60 to 0.90 W  1,141 to 1,712 um  ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=====  ==============  =================  ==========================================================

No pin sits against a macro. The west and east spans end below the bank
block (850 um), the west span starts above the preamble buffer (141 um),
and the south span starts east of both the preamble buffer and the keep-out
(1,061 um). Horizontal pins are on Metal3 and vertical ones on Metal2.

The pin table ``flow/pin_table.csv`` gives every signal pin its edge, layer
and interface, in order along the edge: west and east from south to north,
south from west to east. The pin stage places the pins from it, and the same
table is the pin order handed to the chip. Each interface is one group in
bit order, and one free slot separates two groups:

=====  ============================================================================
Edge   Order
=====  ============================================================================
west   ``rx_i[0..11]``, ``rx_valid``, ``clk_rx``, ``rst_rx_n``, ``rx_q[0..11]``
east   data stream (``m_axis_tdata[0..31]``, ``tvalid``, ``tlast``, ``tready``),
       then the descriptor stream in the same order, then AHB-Lite
       (``hrdata[0..31]``, ``hreadyout``, ``hresp``, ``hclk``, ``hresetn``,
       ``hsel``, ``hready``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hmastlock``, ``haddr[0..11]``, ``hwdata[0..31]``)
south  ``scan_mode``, ``scan_en``, ``scan_in[0..7]``, ``scan_out[0..7]``
=====  ============================================================================

The data stream comes first from the south because its FIFO sits in the
south-east corner, with the descriptor FIFO north-west of it and the AHB-Lite
slave north of both. The pins are spread evenly over each span on the
routing tracks, at 8.40 um on the west edge, 3.36 um on the east edge and
31.68 um on the south edge.

Block boundary
--------------

The outline is the die area, and every shape of the block lies inside it.
The core stands 2.88 um (six sites) in from the west and east edges and
3.78 um (one row) in from the north and south edges. That is the farthest
any cell or grid shape reaches past the core, 0.63 um for the TopMetal1 via
stacks on the edge rails, plus the widest spacing rule that such a shape
meets, 1.8 um for the n-well (NW.b1), rounded up to whole sites and rows.
Edge-row n-wells and implants reach 0.39 um past the core and the edge rails
0.22 um, so a neighbour may abut the outline directly, with its own shapes
up to the edge on every layer below TopMetal2. Every signal pin touches the
die edge on its layer, and the chip routes to it along the pin's own track
from outside. TopMetal2 over the block belongs to the chip.

The die keeps its size, so the inset raises the starting utilisation of
the core from 54.0% to 54.4%. The SRAMs move in with the core edges.

South and north pins keep 1 um clear of every TopMetal1 stripe, as they did
when the core filled the die and the Metal1 rail along the south edge
carried a via stack up to each stripe (M2.b in the first two routed runs).
With the core inset by a row those stacks stand 2.4 um above the pins.

Power grid
==========

The grid uses Metal1 followpins, TopMetal1 vertical stripes over the whole
core, and Metal5 horizontal stripes over each macro that cross its Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Metal1 joins TopMetal1
through via stacks, and Metal5 joins TopMetal1. The block's supply pins are
the TopMetal1 stripes. Nothing is drawn on TopMetal2, which belongs to the
chip. Signals route on Metal1 to Metal5.

=========  =======  =======  ====================================
Layer      Width    Pitch    Where
=========  =======  =======  ====================================
Metal1     0.44 um  3.78 um  followpins on every row
Metal5     2.0 um   20 um    horizontal, over each SRAM
TopMetal1  2.2 um   75.6 um  vertical, over the core, supply pins
=========  =======  =======  ====================================

``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins ``VSS``. The
followpins and vias stop at the keep-out's edge.

Static IR drop must be 3% of each rail or less at the slow corner, which is
32.4 mV at 1.08 V. The block's share is measured from its TopMetal1 pins,
because the chip's own grid drop above those pins adds to it and is the
chip's share of the total. The seventh full run, in the record "Fifth
route: clean rebuild and sign-off" (commit c429c42), measures 5.83 mV
(0.54%) on ``VDD`` and 1.43 mV (0.13%) on ``VSS``, on the workload's
37.3 mW with every TopMetal1 pin held at the ideal supply and with the
decap fill. The worst ``VDD`` point is ``clock_balance_30716797`` at
(758.4, 1,183.6) um, in the central gap beside the north end of bank 2,
near where the sixth run's worst points lay (0.21% with plain fill); the
worst ``VSS`` point is ``clock_balance_1016500`` at (946.5, 771.4) um.
The rails there run 52 um from their west end to the first TopMetal1 via
stack, and in the analysis's network the rail carries almost no current
where it passes under two decap cells, so the west end reads 4.0 mV more
than the pins just east of them (record "Fifth route: rebuild on a new
machine"). The database draws that rail as one wire. The integration notes
give the chip's share.

Clock tree
==========

The three root gates and the phase counter of ``u_clkgen`` are placed side
by side in one row, centred on (0.45 W, 0.5 H). In the third route they
span x = 827 to 885 um at y = 759.8 um, 96 um south of the bank block and
under the west half of the central gap's mouth. The register mass centre
after global route in that run is at (0.54 W, 0.36 H), over the 7,131
flip-flops and 13 clock gates. We keep the gates where they are, because
the insertion delay follows the farthest sinks (the bank channels at the
north edge and the preamble buffer in the south-west), not the mean. The
tree runs from the west pin to the three root gates, then through the unit
gates to the registers. The SRAM clock pins hang on the register tree, not
on a separate macro tree. IHP's fanout limit of 8 applies to the tree.

================================================  ======
Target                                            Value
================================================  ======
skew within each clock                            0.6 ns
skew among the rx family at every crossing        0.6 ns
insertion delay, ``clk_rx``                       2.7 ns
insertion delay, ``clk_rx_d2`` and ``clk_rx_d4``  3.0 ns
================================================  ======

Each register of the rx family sees one root gate and one unit gate, so
the three trees have the same structure. The divided clocks' limit
includes the dividers, which costs nothing extra here because a root gate
stands in each tree.

The tree builder's H-tree branches in two at every level. detect's 1,755
registers span 1,830 by 556 um, and the builder reached them in eight
levels below the unit gate, then padded every other branch with delay
buffers to match, which left ``clk_rx`` at 3.55 ns of insertion delay. So
the flow builds the rx family's trees itself and leaves only ``hclk`` to
the tree builder:

* A ``sg13g2_buf_16`` follows every gate, so the weak gate cell drives
  only a few microns of wire.
* Below each unit gate's buffer, the registers and SRAM clock pins are
  split along the longer side of their box into groups of eight, each
  group under a buffer at its centroid, and the buffers are grouped the
  same way until one is left. A unit of 1,755 registers is four buffers
  deep, one of 450 three.
* A leaf group whose box measures over 150 um in width plus height is
  halved again. Cut by count alone, the leaf groups of the second route
  spanned up to 1,150 um (the root gate's own registers, spread from the
  west pins to the banks), and six clock pins on such leaves broke the
  150 ps clock slew limit at the typical corner. With the rule the third
  route has 954 leaves and the fourth 955, against 867 in the second.
* Each root gate's own registers get such a tree beside the unit gates,
  and the phase counter gets a buffer of its own on the trunk.
* The ``clk_rx`` pin drives a buffer beside it, and a second one beside the
  root gates takes the 850 um wire from the west edge.

The trees then differ by up to 0.8 ns in mean arrival, and the branches
below one tree's head by up to 0.5 ns. The balancing stage puts
``sg13g2_buf_8`` delay buffers in front of each early branch below a
tree's head (46 balance items in the fourth route) until every item's mean
arrival, SRAM clock pins included, is within 0.06 ns of the latest. Below
each item, every branch more than 0.1 ns earlier than the item's latest
branch then gets buffers in front of it. Because every path among the three clocks is
timed, all three clocks are balanced to that one arrival. The SRAM clock
pins are on the register tree, as the review asks (R11).

The targets hold at slow with OCV, so skew is the latest late arrival less the
earliest early arrival, with the 5% derates of the constraints in and the pessimism
of the pair's common path removed at the last driver that both clock paths share.
The own clock check (``make check-clocks``) finds the worst such pair of each clock,
SRAM clock pins included, and of each crossing's launching and capturing registers,
on the sign-off's extraction. It holds the targets at slow in functional mode and
reports the figures at fast and in shift mode, where the rx family is one clock.
Insertion delay is the latest late arrival. Release 1.0's check took each pin midway
between its early and late arrival, which cancels the derates.

The balance stage works on placement estimates, which give the long nets of the
``u_replay`` tree twice their routed delay, while a balance buffer's delay stays what
it was. Routed, the release 1.0 trees therefore spread 0.53 ns between midway
arrivals, 0.67 ns with OCV. A rebalance stage after the antenna stage
(``flow/scripts/clock_rebalance.tcl``) reads the routed arrivals on extracted
parasitics and holds every early arrival of the rx family to the latest late one
less the trunk's pessimism and 0.55 ns. It moves the registers of a late leaf at the
far end of a long branch net to a nearby leaf behind the same clock gate, and sizes
down the highest buffer above each early register whose registers all stay under the
latest arrival. Only those cells and nets change. The record "Clock skew with OCV"
gives the cause and the trial on a copy of the release 1.0 database.

The placement column comes from the record "Clock insertion delay" (placement
parasitics, averaged). The other columns are the own check on the release 1.0
rebuild's final database and on the rebalance stage's database made from its
``antennas.odb``, both with the sign-off's extraction.

=============================================  ==========  ===================  ==========  ==========
Figure                                         Placement   Release 1.0,         Release     Rebalanced
                                                           averaged             1.0, OCV    OCV
=============================================  ==========  ===================  ==========  ==========
skew within ``clk_rx``                         0.43 ns     0.53 ns              0.67 ns     0.54 ns
skew within ``clk_rx_d2``                      0.15 ns     0.33 ns              0.47 ns     0.41 ns
skew within ``clk_rx_d4``                      0.23 ns     0.32 ns              0.46 ns     0.46 ns
skew within ``hclk``                           0.08 ns     0.14 ns              0.25 ns     0.25 ns
insertion delay, ``clk_rx``                    2.63 ns     2.36 ns              2.47 ns     2.40 ns
insertion delay, ``clk_rx_d2``                 2.67 ns     2.23 ns              2.34 ns     2.35 ns
insertion delay, ``clk_rx_d4``                 2.75 ns     2.26 ns              2.37 ns     2.38 ns
skew at the rx-family crossings                0.27 ns     0.38 ns              0.55 ns     0.46 ns
=============================================  ==========  ===================  ==========  ==========

The clock gates' enables are crossings too, from ``clk_rx_d2`` registers into the
gates of ``u_derot``, ``u_replay``, ``u_trellis``, ``u_sync`` and ``u_cdc``. A gate's
clock pin leads its registers by 1.3 to 1.6 ns, so the check shows these crossings
without holding them to 0.6 ns, and the sign-off times each enable.

Scan
====

The design has full scan with ``sg13g2_sdfrbpq_1``. All 7,367 flip-flops
of release 1.4 are replaced before the power grid is built, and the chains
are stitched after global placement (``flow/scripts/chains.tcl``). The rx
family is stitched clock by clock: the 1,326 flip-flops behind the
``clk_rx`` root gate first, then the 3,101 behind the d2 gate and the 2,155
behind the d4 gate, each group by location in bands of 40 um. The 783
``hclk`` flip-flops form the last chain. A chain therefore passes from one
tree to another at most once (chains 1 and 4 do). Stitched by location
alone, the chains of the third route passed between the trees many times
(the hops were not counted; the hold repair gave their scan paths 902
buffers), and in functional mode each such hop is a hold check between two
trees. The 96 spare flip-flops (see Spare cells) join the chains after
detailed placement, each behind a register of its own clock, and the scan
shift simulation of release 1.4's final database counts 7,461 flip-flops on
eight chains:

======  =========  ================================  ====================
Chain   Clock      Flops                             Shift time at 25 MHz
======  =========  ================================  ====================
0 to 6  rx family  947 to 961                        38.4 us at most
7       ``hclk``   789                               31.6 us
======  =========  ================================  ====================

No chain mixes the rx family with ``hclk``, which avoids lock-up latches. A
synchroniser's second stage always follows its first stage directly, and no
chain ends on a first stage. Synthesis names the second stage after the
synchroniser's output ``q``, so the chain order pairs ``stage1`` with
``stage2`` or ``q``. The phase counter's two flip-flops are the only
registers off the chains.

In ``shift`` both clock pins run at 25 MHz and the dividers are bypassed as
described under Modes. The chains exist only in the layout, since the RTL
ties ``scan_out`` low. The project's scan shift simulation loads the final
netlist, shifts a pattern through every chain and compares every bit.

Spare cells
===========

After hand-off the block changes by metal-only ECO, so spare cells are
placed with the design. The floorplan check counts 45,945 logic cells in
release 1.4 (buffers, delay cells and ties aside), and 1 to 2% of that is
about 459 to 919 cells. The core is cut into eight columns and six rows of
regions, about 237 by 253 um, so that an ECO wire from any cell of a region
to its group stays within about 250 um. A region holds logic when at least
150 standard cells stand in it, and each such region must hold a group. The
spares stage gives a group to every region with 100 or more cells, because
the buffers of the later repairs can lift a region past 150. In release 1.4
all 48 regions get one, among them c7r4 under the east bank column, which
has 107 cells at that stage. That gives ``48 x 16 = 768`` spare cells,
1.67% of the logic cells, and 192 tie cells beside them. Release 1.1 left
c7r4 without a group and had 47 groups. A group contains:

========================  =====  ==========================================
Cell                      Count  Inputs
========================  =====  ==========================================
``sg13g2_nand2_1``        2      tied low
``sg13g2_nor2_1``         2      tied low
``sg13g2_inv_2``          2      tied low
``sg13g2_mux2_1``         2      tied low
``sg13g2_buf_2``          2      tied low
``sg13g2_dlygate4sd3_1``  2      tied low
``sg13g2_antennanp``      2      unconnected, for a long ECO wire
``sg13g2_sdfrbpq_1``      2      D tied low, reset tied high, on a chain
========================  =====  ==========================================

The cells are named ``spare_<region>_<cell>_<index>`` (for example
``spare_c3r2_mux2_1``), and the ties ``spare_<region>_tielo_<index>`` and
``spare_<region>_tiehi_0``. A tie cell drives eight pins at most, the
kit's fanout limit.

Each group stands among the registers of the clock that has the most
registers in its region, next to the register of that clock nearest to
their centre. Its flip-flops take that register's clock net before the
trees are built, so the tree builder reaches them in the same unit tree,
and they are gated with that unit. A group beside a register that no unit
gate clocks is not gated either. In release 1.4 these are c0r3, beside
``u_in``'s registers behind the ``clk_rx`` root gate, and c6r1, on the
ungated ``hclk`` tree beside the stop queue of ``u_cdc``'s data FIFO. The
other ``hclk`` groups, c6r2 and c7r2, stand behind ``u_ahb``'s
configuration gate. The spare flip-flops are not ``dont_touch``. Each one joins the scan chain
right behind the nearest register of its clock whose output leads straight
to the next scan input, never behind a synchroniser's first stage, so full
scan survives an ECO that uses them.

The groups' clocks in release 1.4, by region (c0 is the west column and r0
the south row; rx, d2 and d4 stand for ``clk_rx``, ``clk_rx_d2`` and
``clk_rx_d4``):

=========  =====  =====  =====  =====  =====  =====  =====  =====
Region     c0     c1     c2     c3     c4     c5     c6     c7
=========  =====  =====  =====  =====  =====  =====  =====  =====
r5         rx     rx     rx     rx     rx     rx     rx     rx
r4         rx     rx     rx     rx     rx     rx     rx     d4
r3         rx     d2     d2     d2     d4     d4     d4     d4
r2         d2     d2     d2     d2     d2     d4     hclk   hclk
r1         d2     d2     d2     d2     d4     d4     hclk   d4
r0         d2     d2     d2     d2     d4     d4     d4     d4
=========  =====  =====  =====  =====  =====  =====  =====  =====

That is 16 groups on ``clk_rx``, 16 on ``clk_rx_d2``, 13 on ``clk_rx_d4``
and 3 on ``hclk``. The flow stage ``spares`` builds them after detailed
placement, and the floorplan check counts them by region and clock and
fails on a logic region without one, on a group that lacks a cell or
stands apart, and on a spare flip-flop that is on no chain or
``dont_touch``.

Release 1.2
===========

Release 1.2 (commit 2bcae23) added ``STATUS[4]`` (``RX_RESET_SEEN``) and ID
version 2 to release 1.1 as a metal-only change, the way a change after
tape-out is made. Its layout is release 1.1's, with the new logic made of
spare cells alone and wired on Metal1 to Metal4 and Via1 to Via3. No cell
was added, removed, moved or resized. Releases 1.3 and 1.4 have the same
function in their RTL and are built by the whole flow from synthesis, so
their ``make signoff`` no longer builds release 1.2.

The edit's files stay in the tree, outside the build and CI. They are
``eco/release.mk`` with the scripts in ``eco/`` and ``eco/release-1.2/``,
and in ``eco/release-1.1/`` the patch that turns the build sources back into
release 1.1's, with release 1.1's list of 106 files and the per-layer digest
of its GDS. They run at commit 2bcae23, whose Makefile includes
``eco/release.mk``. To rebuild release 1.2, check out 2bcae23 in a clean
clone, leave ``build/`` empty and run ``make signoff``, then ``make
handoff``. ``make signoff`` there rebuilds release 1.1's database in
``build/base`` from the patched sources with release 1.1's flow, and stops
unless its GDS equals release 1.1's digest on every layer
(``scripts/gds_digest.py``). It then makes the edit in ``build/eco`` and
signs it off with a ``[frozen]`` table that holds the placement, the base
layers, the clock trees and Via4 to TopMetal1.

The edit takes the ``hclk`` spare flip-flop nearest to the ``STATUS``
decode (``spare_c7r2_flop_1``) and nine spare gates of groups c7r1, c7r2
and c7r3, and taps nets that the released netlist already has. Every
``hclk`` spare flip-flop of release 1.1 stood behind ``u_ahb``'s unit clock
gate, which is off while the rx reset flag is high and would lose the set.
The flip-flop's clock was therefore moved to a leaf of the ungated ``hclk``
tree, and its reset to the ``hresetn`` buffer tree. The record "Release
1.2" gives the edit's cells, nets and masks, and this document at commit
2bcae23 describes its logic in full.

Implementation status
=====================

Release 1.4 is commit 7244768, built by the whole flow from synthesis, and it is
signed off. Its release run (record "Release 1.4") gave SIGNOFF PASS with 29 checks,
setup +0.474 ns at slow and hold +0.051 ns at fast, and every own check passed:
clk_rx's skew with OCV 0.501 ns and insertion delay 2.566 ns, clk_rx_d2's skew
0.482 ns, and the rx-clock crossings at most 0.501 ns. Its one RTL change is the
queue of 16 stops in ``u_cdc`` (see Reset of the rx family alone). The eco stage
now also buffers a long net whose driver has no stronger size, which this layout
needed once (``replay_data[16]`` behind ``u_in.sample_q[4]``).

Release 1.3 (commit 2e8f4b0, record "Release 1.3") was signed off by its own release
run with setup +0.719 ns, hold +0.029 ns, clk_rx's skew 0.570 ns and insertion delay
2.640 ns. A first release run of commit 4772df2 (record "Release 1.3, release run")
had missed the clock targets, which the clock rebalance stage's late side answers.

Release 1.2's release run (record "Release 1.2", commit 2bcae23, from an
empty build folder) rebuilt release 1.1's database from its sources, found its
GDS equal to the release's on every layer, made the metal-only edit and gave
SIGNOFF PASS: setup +0.047 ns and hold +0.051 ns as in release 1.1,
the edit's own paths at least +3.806 ns of setup at slow and +0.141 ns of hold
at fast, and seven masks changed, Metal1 to Metal4 and Via1 to Via3.
Release 1.2 is not signed off, because its own check ``make
check-config-race`` fails (design review Y1).
The rest of this section describes release 1.1, whose layout release 1.2
keeps, beside the release runs of releases 1.3 and 1.4 in the table below.

Release 1.0 was routed to GDS seven times. The release run of release
1.1 (record "Release 1.1", commit 4b3af86) built it from an empty build
folder and its sign-off gave SIGNOFF OPEN with the mutant bar alone: worst
setup +0.047 ns at slow, worst hold +0.051 ns at fast, in both modes at
every corner; its column in the table below gives each stage. The sixth
route, the record "Sixth route: the release 1.1 changes", was a
development run of release 1.1: its build A (flow of commit 39a28f8) was judged by a full sign-off run,
which passed timing in both modes at every corner (worst setup +0.072 ns,
worst hold +0.050 ns) and failed the fanout limit in shift mode on 41 scan
enable nets that the spare flip-flops had loaded, since fixed in the spares
stage. The figures below come from release 1.0's seventh run, in the record
"Fifth route: clean rebuild and sign-off" (commit c429c42), and from release
1.1's, 1.3's and 1.4's release runs (records "Release 1.1", "Release 1.3"
and "Release 1.4"), at the slow corner with 5% OCV for setup and the fast
corner for hold, in the functional mode. The routed figures of releases 1.3
and 1.4 are from the stage logs of their flow: the clock rebalance stage's
extraction for setup, and the eco stage's extraction after its repair
rounds for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0, setup
     - Release 1.0, hold
     - Release 1.1, setup
     - Release 1.1, hold
     - Release 1.3, setup
     - Release 1.3, hold
     - Release 1.4, setup
     - Release 1.4, hold
   * - placed, ideal clocks
     - +0.578 ns
     - not repaired yet
     - +0.758 ns
     - not repaired yet
     - +0.709 ns
     - not repaired yet
     - +0.659 ns
     - not repaired yet
   * - after the clock trees and repair
     - +0.080 ns (both corners in one session)
     - +0.048 ns
     - +0.678 ns (slow alone)
     - +0.050 ns (fast alone)
     - +0.623 ns (slow alone)
     - +0.050 ns (fast alone, 907 hold buffers)
     - +0.651 ns (slow alone)
     - +0.050 ns (fast alone, 872 hold buffers)
   * - global route, repaired
     - -0.008 ns (``clk_rx`` to ``clk_rx_d2``, within its 5% target)
     - +0.028 ns
     - +0.066 ns (``clk_rx``)
     - not repaired there
     - +0.011 ns (``clk_rx``, -0.154 ns before the repair)
     - not repaired there
     - +0.019 ns (``clk_rx``, -0.083 ns before the repair)
     - not repaired there
   * - routed and extracted, before ECOs
     - +0.101 ns
     - -0.246 ns
     - -1.092 ns (after the clock rebalance stage)
     - -0.312 ns
     - +0.705 ns (after the clock rebalance stage)
     - -0.257 ns (after the eco stage's rounds)
     - -0.083 ns (after the clock rebalance stage)
     - -0.321 ns (after the eco stage's rounds)
   * - final database (sign-off)
     - +0.231 ns (a reset recovery check), met in every mode
     - +0.048 ns, met in every mode
     - +0.047 ns (``u_derot``), met in every mode
     - +0.051 ns, met in every mode
     - +0.719 ns (``u_derot``), met in every mode
     - +0.029 ns (an SRAM data input), met in every mode
     - +0.474 ns (``u_detect`` to ``u_derot``), met in every mode
     - +0.051 ns (an SRAM address input), met in every mode

In release 1.1 the eco stage's two rounds took the extracted setup from
-1.092 ns to +0.047 ns, and the eco_hold stage's 70 buffers then kept it
there under their setup guard (record "Release 1.1"). In release 1.4 the
eco stage's first round took the extracted setup from -0.083 ns to
+0.441 ns, and the later rounds kept it there (record "Release 1.4").

Hold is repaired as the sign-off times it, one corner per session. With
both corners loaded in one session, a divided clock carries the slow
corner's latency up to its root gate at the fast corner too, which made
hold from ``clk_rx`` into the divided clocks read too pessimistic and the
reverse too optimistic. The clock tree stages therefore repair setup at the
slow corner alone (cts_repair) and then hold at the fast corner alone
(cts_hold). A hold buffer costs about twice its fast delay at slow, so every
hold round first lists, in a session at the slow corner, the nets on paths
with less than 0.3 ns of setup slack, and leaves them alone.

Global route repairs slew, capacitance and setup at the slow corner with
margins of 50% on slew and 30% on capacitance, which the long ``u_replay``
nets needed once extracted. Three ECO stages then work on the routed
database with extracted parasitics, each corner read with the sign-off's
capacitance scale (1.12 at slow, 0.88 at fast):

* The eco stage repairs slew, capacitance and setup (to a margin of
  0.1 ns). After each round's extraction it lists every pin above 90% of a
  slew or capacitance limit; a second, full round then sizes those nets'
  drivers up within their own cells and repairs again, and electrical
  rounds follow while such pins remain, up to the fourth round. These are
  the nets that the resizer's Steiner estimate cannot see, such as the
  links that detour around the bank rows.
* The eco_hold stage repairs hold with the fast corner alone on the eco
  stage's own extraction, and puts a delay cell behind each sample input
  and ``rst_rx_n`` for shift mode.
* The hold_shift stage extracts the eco_hold database again and repairs
  hold in shift mode at the fast corner, which the earlier repairs leave
  out, since they load the functional constraints.

Each of them routes again only the nets that changed. Every extraction
writes a digest of the netlist beside its SPEF, and a stage stops when it
reads a SPEF whose digest differs from its database's. The final stage then
places decap cells in every gap they fit and plain fill in the rest.

The seventh run's database holds 1,672 hold buffers (1,641 in the sixth
run). With the chains stitched clock by clock (see Scan), 123 of them sit
on scan inputs, and shift mode needed none. Most of the rest serve the
SRAM inputs (759, see SRAM connections) and the data crossings between the
trees (about 660).

The seventh run gave SIGNOFF OPEN: every check of the sign-off tool passed
but the mutant bar, which was then on the pending list (see Verification). The
capacitance miss of the sixth run is gone, and the bank rows that abutted
now stand 2 um apart (see Bank placement). The pending list holds what
still fails.

RTL freeze
==========

The RTL is frozen from commit 10b632f on. Every later change to ``rtl/``
needs a reason from a report, a review or a failing test, and its commit
message names that reason.

The changes since are these. Commit 37f9abd holds the configuration
transfer after ``hresetn`` until the receiving side has seen the reset
(P14 in the design review), for the failing ``STATUS`` checks of the
``sync`` run and the assertion ``a_hold_acknowledged``. Commit a8cccd9 is
the chip team's change request for release 1.2. For release 1.3, the
report of five receiver defects at the ports gave commits 1a7c4ec (the
derotator's start, Z1), da49e2e (both ``u_ahb`` handshakes restart from 0
after an rx reset, Z2 and Y1), fecb2d4 (the FIFOs' stop after an rx reset,
Z3), and 93a2aff, 9cd3b52 and ee29e60 (the detector's metric and peak
search, Z4, and its reset threshold, Z5). For release 1.4, the report of
bursts dropped after a second rx reset gave commits 0c8adb1 and dfd2fd1
(the queue of stops in ``u_cdc``, the rest of Z3).

Verification
============

The testbench is self-checking and written from this document and the
interface document, not from the RTL. A reference model chains bit-true
models of the decimator, detector, derotator, interpolator, trellis
detector and framer and gives the expected payload and descriptors, and
each unit has its own bench against its model. The top-level bench's runs
are selected with ``+test=``:

================  ==========================================================================
Run               What it covers
================  ==========================================================================
``workload``      eight bursts at 18 dB with random frequency (up to 100 kHz either way),
                  phase and timing, 20 us apart. Every word against the transmitted payload,
                  descriptors against the model and the channel. Prints the latency and
                  throughput figures
``offsets``       six bursts at 7 dB, at all four arrival phases within a bit and at
                  100 kHz either way, random ``tready`` on both streams. Payload and
                  descriptors bit-exact against the model's decisions. ``ENABLE`` cleared
                  in the first preamble bits, at the preamble's end, in the sync word and
                  in mid-payload of bursts 0 to 3. Each burst completes and the receiver
                  stays idle until ``ENABLE`` is set again
``windows``       slot windows: noise only, closing mid-preamble, closing just after the
                  preamble, a normal window, and ``rx_valid`` low for 8 samples inside and
                  before a preamble. Then another terminal's 40-word bursts with the sync
                  word inverted, at 700 to 1,400 LSB without noise, each followed by our
                  own one guard time later, at the default threshold: 8 pairs with the
                  receiver listening throughout, and 6 with the window opening 1,500
                  samples into the other burst and a search limit of 1,000. The counters
                  must show no payload taken for a peak, and every own burst is delivered
``backpressure``  ``desc_tready`` low over five bursts and ``m_axis_tready`` low across burst
                  ends: an overflowing burst, a dropped burst and the counters
``ahb``           a write and a read in the first cycle after ``hresetn``, reset values, masks,
                  read-only and unmapped addresses, ignored transfers. ``FRAME_LENGTH``
                  written mid-burst, another sync word, 4 and 5 sync-word errors, threshold
                  0xFFFF, disable and enable, search limits 191 and 192
``resets``        ``rst_rx_n`` mid-burst, mid-packet with a word on offer and with a burst
                  whole in the FIFO. ``hresetn`` mid-burst, mid-packet and two cycles after a
                  ``CONTROL`` write. AHB access during each reset and in the first cycle after
``dividers``      the same burst after reset, after a second reset and after 200 scan-shift
                  cycles and a reset. Its first word must leave equally late each time
``levels``        sixteen 32-word bursts at 41 to 96 raw LSB with noise at 8 to 14 dB,
                  threshold 0xF0, starting on all eight replay banks and all four arrival
                  phases, where decisions are marginal (642 model errors in 16,384 bits).
                  Payload and descriptors bit-exact against the model
``sync``          ``hresetn`` 0 to 11 cycles after a ``CONTROL`` write, over 1 or 3 ``hclk``
                  edges or for 6 ns between two edges, at four 1 ns shifts, after an even
                  and an odd number of transfers, with and without a write after it (1,440
                  trials). ``STATUS`` is read in every cycle after the reset, and bit 2
                  must be 1 at first, fall within 12 cycles and not rise again. A sync
                  word after 32 filler bits with limits 224 and 223.
                  ``hresetn`` during a sync search. Then 49 bursts without noise at up to
                  100 kHz either way, most of them with 32 filler bits, over 24 carrier
                  phases at -89,354 Hz and 12 at -100 kHz, each with the search limit at
                  the end of its sync word. Every one must be delivered, with
                  ``est_peak_index`` within 4 of ``T0 + 510`` and the other estimates
                  within five times the noise-free rms error of the estimators
``gaps``          one invalid sample at each of five decimated positions around the peak
                  confirmation and one at an odd index. Burst missed or delivered as the model
                  predicts
``rearm``         restarts, with each burst played where its trial needs it and checked
                  whole against the channel. A chain of bursts 65,536 + 832 + d samples
                  apart, each armed at the index of the one before's NCO trigger.
                  ``hresetn`` 74 to 44 ns before the NCO starts, then the next burst. The
                  whole set or ``FRAME_LENGTH`` alone written during a 3 to 5 us
                  ``rst_rx_n``, at both request parities, then two bursts. ``rst_rx_n``
                  for 2 to 100 ns with ``m_axis_tready`` low and a burst whole in the FIFOs
                  or cut after its first word, then a second burst before the sink reads.
                  Then two or three such resets in a row while the older words wait, with a
                  burst whole or cut after its first word before each, or nothing written
                  since the last. Every burst must be admitted, ``BURSTS_DROPPED`` must stay
                  0, and old words, closing words and new packets must leave in the order of
                  the resets
================  ==========================================================================

Every run checks the AXI4-Stream rules on both streams, ``tvalid`` low
during ``hresetn``, no new packet during ``rst_rx_n``, ``hreadyout`` and
``hresp`` in every ``hclk`` cycle, the pairing of packets with
descriptors, and the word count, flags and burst number of each
descriptor. In runs without resets, ``PEAKS_DETECTED`` must equal the sum
of the three burst counters. The design review names the runs that cover
each finding.

All ten runs pass at commit d5dad2d in Verilator, from random and all-ones
start states. After five rounds of added tests the mutant run caught 25
of 30 mutants against a bar of 26 (15 of 20 in control logic) in release
1.1. In release 1.4's release run it catches 26 of 30, which meets the
bar, and 16 of 20 in control logic (record "Release 1.4"), as in release
1.3. The fifth round's ``hresetn`` pulses
between two ``hclk`` edges catch the lost reset of the transfer flag that
survived before. One survivor sits on the late-estimate branch, which the
ports cannot reach. One flushes the correlator in the cycle of a peak
confirmation, which leaves the estimates as they were. Two change internal
flags (the NCO start delay chain, which the interpolator's start index
hides, and the framer's clock-gate hold) whose effect no specified port
behaviour shows. The last, the estimator's period bit in its idle state,
was proved equivalent by the sign-off tool before commit 37f9abd, was
undecided within its time limit in release 1.3's release run, and is proved
equivalent again in release 1.4's. In the fifth full run of the record
"Third route and full sign-off", line and branch coverage are 99.1% and 98.8%,
and gate-level simulation of the synthesised and final netlists passes.
The four-state simulation of the RTL (``make check-four-state``) and the
scan shift simulation (``make check-scan``) pass, the latter on the final
database of the seventh full run (record "Fifth route: clean rebuild and
sign-off").

Internal timing rules are RTL assertions in the units: the replay capture
spacing, the read not meeting the write, the dividers' edges, no
overwritten preamble entry read, and the estimates loaded before the delayed
preamble. They are disabled while ``scan_en`` is high, because scan shift
runs the units with arbitrary contents.
