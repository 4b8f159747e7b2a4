=====================================
Hannayite-BRX receiver: interface
=====================================

``brx`` takes raw samples on the west edge on ``clk_rx`` and delivers decoded
bursts on the east edge on ``hclk``, as an AXI4-Stream of payload words and a
second stream of burst descriptors. Software configures it through an AHB-Lite
slave on the same edge. This document gives what is seen at the ports and
registers, fully enough to verify the block from them.

Ports
=====

Each input is assumed to be driven by an ``sg13g2_buf_4`` and each output
to drive 10 fF. Budgets are the external delay in functional mode. They
count from the mean arrival of the port's clock at the block's registers,
not from the edge at the clock pin. The constraints set every port delay
against the register whose clock arrives nearest that mean at each corner
(``at_mean_arrival`` from the sign-off's SDC procedures). In scan shift each
port other than the scan ports gets 40% of the 40 ns period each way,
counted from the same reference.

The chip's clock tree must balance the block's insertion delay, that is,
deliver each edge to the block's clock pin this much earlier than to the
registers that drive or capture the block's ports:

===========  ===========  ===========
Clock        Slow corner  Fast corner
===========  ===========  ===========
``clk_rx``   2.02 ns      0.89 ns
``hclk``     1.15 ns      0.50 ns
===========  ===========  ===========

These are the mean register arrivals in functional mode, on extracted
parasitics, from the sign-off report of the seventh full run in the record
"Fifth route: clean rebuild and sign-off" (commit c429c42). They will move
a little with each routed run. For example, at the slow corner a sample must
settle at the pin within 3.2 ns of the ``clk_rx`` edge reaching the block's
registers, which is 2.02 + 3.2 = 5.22 ns after that edge reaches the
``clk_rx`` pin.

Samples and clocks
------------------

============  ===  =====  ==========  ============  ================================================
Port          Dir  Width  Clock       Budget        Function
============  ===  =====  ==========  ============  ================================================
``clk_rx``    in   1      root        none          receiver clock, 136 MHz
``rst_rx_n``  in   1      async       none          rx family reset, active low, synchronised inside
``rx_i``      in   12     ``clk_rx``  input 3.2 ns  in-phase sample, two's complement
``rx_q``      in   12     ``clk_rx``  input 3.2 ns  quadrature sample, two's complement
``rx_valid``  in   1      ``clk_rx``  input 3.2 ns  sample valid, I and Q are read as 0 when low
``hclk``      in   1      root        none          AHB and stream clock, 50 MHz
``hresetn``   in   1      ``hclk``    input 10 ns   hclk domain reset, active low, used directly
============  ===  =====  ==========  ============  ================================================

The DDC delivers one sample per ``clk_rx`` cycle at four samples per bit,
full scale +-2047. The receiver is designed for a nominal amplitude of 1024.
A sample with ``rx_valid`` low is taken as zero.

While the receiver acquires, an invalid sample at an even raw index ``n``
also restarts the preamble search, which then needs 512 raw samples to
fill again before a peak is accepted. An invalid even sample from the start
of a burst's preamble (``T0``, defined under Descriptor stream) up to the
confirmation of its peak therefore makes the receiver miss the burst. The
peak is confirmed in the cycle in which the sample ``n = est_peak_index +
106`` (mod 2^16), about ``T0 + 616``, is in the input register. Nothing of it is delivered, and it may be
counted in ``PEAKS_DETECTED`` and ``BURSTS_ABANDONED``. From
the sample that reaches the detector in the cycle of the confirmation on,
and at every odd index, an invalid sample is only read as zero. For
example, with ``T0 = 10,000`` an invalid sample at ``n = 10,300`` loses the
burst, while one at ``n = 10,301``, at ``n = 10,800`` or at ``n = 9,400``
does not.

AHB-Lite
--------

=============  ===  =====  ========  ============  =====================================
Port           Dir  Width  Clock     Budget        Function
=============  ===  =====  ========  ============  =====================================
``hsel``       in   1      ``hclk``  input 10 ns   slave select
``haddr``      in   12     ``hclk``  input 10 ns   byte address, ``haddr[11:2]`` decoded
``htrans``     in   2      ``hclk``  input 10 ns   transfer type
``hwrite``     in   1      ``hclk``  input 10 ns   write when high
``hsize``      in   3      ``hclk``  input 10 ns   must be word (``3'b010``)
``hburst``     in   3      ``hclk``  input 10 ns   not used
``hprot``      in   4      ``hclk``  input 10 ns   not used
``hmastlock``  in   1      ``hclk``  input 10 ns   not used
``hready``     in   1      ``hclk``  input 10 ns   previous transfer complete on the bus
``hwdata``     in   32     ``hclk``  input 10 ns   write data
``hreadyout``  out  1      ``hclk``  output 10 ns  always high, zero wait states
``hresp``      out  1      ``hclk``  output 10 ns  always low (OKAY)
``hrdata``     out  32     ``hclk``  output 10 ns  read data
=============  ===  =====  ========  ============  =====================================

Streams
-------

=================  ===  =====  ========  ===========  =========================
Port               Dir  Width  Clock     Budget       Function
=================  ===  =====  ========  ===========  =========================
``m_axis_tdata``   out  32     ``hclk``  output 8 ns  payload word
``m_axis_tvalid``  out  1      ``hclk``  output 8 ns  word on offer
``m_axis_tlast``   out  1      ``hclk``  output 8 ns  last word of a burst
``m_axis_tready``  in   1      ``hclk``  input 9 ns   sink accepts
``desc_tdata``     out  32     ``hclk``  output 8 ns  descriptor word
``desc_tvalid``    out  1      ``hclk``  output 8 ns  word on offer
``desc_tlast``     out  1      ``hclk``  output 8 ns  last word of a descriptor
``desc_tready``    in   1      ``hclk``  input 9 ns   sink accepts
=================  ===  =====  ========  ===========  =========================

All stream outputs come straight from registers.

Test
----

=============  ===  =====  ====================  =============  ==================================
Port           Dir  Width  Clock                 Budget         Function
=============  ===  =====  ====================  =============  ==================================
``scan_mode``  in   1      static                40% of period  test mode, 0 in functional mode
``scan_en``    in   1      ``clk_rx``, ``hclk``  40% of period  shift enable, 0 in functional mode
``scan_in``    in   8      ``clk_rx``, ``hclk``  40% of period  chain inputs, chain 7 on ``hclk``
``scan_out``   out  8      ``clk_rx``, ``hclk``  40% of period  chain outputs, chain 7 on ``hclk``
=============  ===  =====  ====================  =============  ==================================

Chains 0 to 6 run on the rx family and chain 7 on ``hclk``. In shift both
clock pins run at 25 MHz, and ``scan_mode`` and ``scan_en`` are both high.
After scan both resets must be applied before functional use, because the
registers leave scan with the chains' contents.

AHB-Lite slave
==============

The slave decodes ``haddr[11:2]`` and has word registers only. A transfer
is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at the end of
its address phase (NONSEQ or SEQ). IDLE and BUSY transfers do nothing.
Every response is zero-wait-state OKAY. ``hreadyout`` stays high and
``hresp`` low at all times, including during either reset.

A write with ``hsize`` other than word is ignored, and a read of that kind
returns the register as for a word read. Byte lanes are not decoded.
``hburst``, ``hprot`` and ``hmastlock`` are ignored. Unmapped offsets read
as 0 and ignore writes. Writes to read-only registers are ignored.

Register map
------------

=========  ====================  ======  ===========  ===================================================
Offset     Name                  Access  Reset        Fields
=========  ====================  ======  ===========  ===================================================
``0x000``  ``ID``                RO      0x4252_5802  block identifier, "BRX" and version 2
``0x004``  ``CONTROL``           RW      0x0000_0002  [0] ``ENABLE``, [1] ``WINDOW_ALWAYS``
``0x008``  ``DETECT_THRESHOLD``  RW      0x0000_0F00  [15:0] peak threshold on the correlator magnitude
``0x00C``  ``SYNC_WORD_LO``      RW      0x2728_95B0  sync word bits 31:0
``0x010``  ``SYNC_WORD_HI``      RW      0x0347_76C7  sync word bits 63:32
``0x014``  ``SYNC_CONFIG``       RW      0x0140_0004  [5:0] most bit errors, [27:16] search limit in bits
``0x018``  ``FRAME_LENGTH``      RW      0x0000_0010  [11:0] payload words per burst, 0 is taken as 1
``0x01C``  ``WINDOW_START``      RW      0x0000_0000  raw sample index at which the slot window opens
``0x020``  ``WINDOW_LENGTH``     RW      0x0000_0000  window length in raw samples
``0x040``  ``STATUS``            RO/W1C  0x0000_0004  [1:0] state, [2] transfer pending, [3] rx in reset, [4] ``RX_RESET_SEEN``
``0x044``  ``BURSTS_DELIVERED``  RO      0x0000_0000  [15:0] admitted bursts, wraps
``0x048``  ``BURSTS_ABANDONED``  RO      0x0000_0000  [15:0] no sync word in the limit, or late estimates
``0x04C``  ``BURSTS_DROPPED``    RO      0x0000_0000  [15:0] refused at admission for FIFO space
``0x050``  ``PEAKS_DETECTED``    RO      0x0000_0000  [15:0] confirmed preamble peaks
=========  ====================  ======  ===========  ===================================================

Every bit outside the listed fields reads 0, in read-only registers as
well, and writes to it are ignored. For example, a write of 0xFFFF_FFFF to
``SYNC_CONFIG`` reads back as 0x0FFF_003F.

``CONTROL.ENABLE`` is 0 after reset, and the receiver is idle until software
sets it. With ``WINDOW_ALWAYS`` set, the slot window is open whenever the
receiver is enabled. Otherwise it is open while

.. code-block:: text

   (n - WINDOW_START) mod 2^32 < WINDOW_LENGTH

where ``n`` is the raw sample index, a 32-bit count of ``clk_rx`` cycles
since the rx family left reset. Counting the ``clk_rx`` edges after
``rst_rx_n`` rises, the sample present at edge k has ``n = k - 2``. The
first sample taken is ``n = 1`` at edge 3, because ``rst_rx_n`` passes a
two-flop synchroniser. For example, ``WINDOW_START = 0xFFFF_FF00``
and ``WINDOW_LENGTH = 0x200`` open the window for 512 samples across the
counter's wrap. A length of 0 never opens it.

``DETECT_THRESHOLD`` is compared with the correlator's magnitude metric. A
burst at amplitude A (in raw LSB) peaks at about 7.5 A, and at no less than
5.6 A with an offset of 100 kHz and noise 15 dB below amplitude 1024. The
random payload of a burst reaches at most about 3.7 A. The default of
3,840 holds for bursts with random (scrambled) payloads at amplitudes from
700 to 1,024: it detects each of their preambles, and it takes none of
their payloads for a preamble when the receiver acquires during one, for
example after a burst abandoned at the search limit. In general a
threshold T holds for such bursts from about T/5.5 to T/3.7. A payload
that repeats a short bit pattern can reach more. Words of 0xCCCC_CCCC
reach about 4.1 A, so at the default threshold such a payload at amplitude
1,024 can be taken for a preamble, and no threshold separates it from the
weakest preamble at 700. Noise alone at 15 dB below a nominal burst stays
under 600.

``SYNC_CONFIG`` holds the most bit errors accepted in the 64-bit sync word
(default 4) and the search limit (default 320). The limit counts the
burst's bits from its first preamble bit up to and including the bit at
which the sync word ends, and the sync word is found only if it ends
within the limit. In a burst with no filler bits between the preamble and
the sync word the count is 192 (128 preamble bits and 64 sync-word bits),
so a limit of 192 finds it and a limit of 191 abandons the burst. With 32
filler bits the count is 224. The preamble is 0xCD98 sent eight times,
bit 15 first, and the sync word is sent bit 63 first. ``SYNC_WORD`` bits
63:48 must not be 0xCD98.

``STATUS[1:0]`` is the sequencer state (0 idle, 1 acquire, 2 estimate,
3 detect). ``STATUS[2]`` is high from a register write, an ``hresetn`` or an
rx reset until the receiver has taken the resulting configuration
transfer. A read whose address phase is in a register write's data phase
already returns ``STATUS[2]`` at 1. With ``hclk`` at 50 MHz and ``clk_rx``
at 136 MHz, a read whose address phase ends at the k-th rising edge of
``hclk`` after the last write's data phase ends returns ``STATUS[2]`` at 0
for k = 12 and later, unless another write or reset follows.

After ``hresetn`` the defaults are sent as soon as the rx family has seen
the reset. ``STATUS[2]`` then reads 1 from the first cycle after
``hresetn`` rises until the defaults are taken, and 0 after that, and it
does not fall and rise again before the next write or reset. With ``hclk``
at 50 MHz and ``clk_rx`` at 136 MHz it is back at 0 within 12 ``hclk``
cycles of ``hresetn`` rising, also after a pulse shorter than one ``hclk``
cycle. A read whose address phase ends at the k-th rising edge of ``hclk``
after ``hresetn`` rises is counted as cycle k. ``STATUS[1:0]`` comes from the status snapshot (below), so in those
cycles it can still show the state from before the reset. ``STATUS[3]`` is high while the rx family is in reset, as seen
on ``hclk`` through a synchroniser, from about three ``hclk`` cycles after
``rst_rx_n`` falls.

``STATUS[4]`` (``RX_RESET_SEEN``) keeps an rx reset until software has seen
it, so that counters restarted by a short ``rst_rx_n`` pulse between two polls
can be told from a wrap. It is set at every ``hclk`` edge at which the
synchronised rx reset flag behind ``STATUS[3]`` is high, and so reads 1 from
one cycle after ``STATUS[3]`` first does. The rx side holds that flag until
the ``hclk`` side has echoed it, so every rx reset sets the bit, however short
the pulse. A word write to ``STATUS`` with bit 4 of the write data at 1 clears
it. If the flag is high at the same edge, the set wins and the bit stays 1.
A write with bit 4 at 0, or of another size than a word, changes nothing.
``hresetn`` clears the bit, and the rx reset that follows power-up then sets
it as any other rx reset does. A write to ``STATUS`` changes no other
register, starts no configuration transfer and leaves ``STATUS[2]`` as it
was. The other bits of its write data are ignored. For example, software
that reads 0x0000_0010 after a poll interval writes 0x0000_0010 to acknowledge
it, and reads ``STATUS[4]`` at 0 from then on until the next rx reset.

The counters are 16 bits and wrap. They live in the rx family, and an rx
reset clears them, and an ``hclk`` reset clears the copy that is read
until the next status update.

Configuration transfer
----------------------

A write updates the register on ``hclk`` at once. A read of the same
register in the next cycle, with its address phase in the write's data
phase, returns the new value. The whole configuration set is then sent
to the rx side as one transfer, by a toggle request and acknowledge through
synchronisers, with the data held stable until it is acknowledged. The set
is also sent after ``hresetn`` and after each rx reset.

The receiver uses the configuration in two ways:

* ``ENABLE``, ``WINDOW_ALWAYS``, ``WINDOW_START`` and ``WINDOW_LENGTH`` act
  as soon as a transfer lands. They decide when the window opens.
* The sync word, ``SYNC_CONFIG``, ``FRAME_LENGTH`` and the threshold are
  copied into the receiver's active set on each entry to acquire, and stay
  fixed until the next entry. A burst is therefore always decoded with the
  settings it started with.

Status update
-------------

The rx side's state and counters are sent to ``hclk`` the same way, as one
snapshot that is held stable while it crosses. A read returns the last
snapshot that has landed, a few cycles old, and all fields of the
status registers come from one snapshot.

Data stream
===========

Each admitted burst gives one packet on ``m_axis_*`` of ``FRAME_LENGTH``
words, with ``tlast`` on the last. The payload is sent on air bit 31 of word
0 first, and each word carries its bits in that order. The first bit
received is bit 31 of ``m_axis_tdata``. For example, a payload whose first
32 bits on air are 1, 0, 1, 0, ... arrives as 0xAAAA_AAAA.

The stream follows AXI4-Stream. ``tdata`` and ``tlast`` hold while
``tvalid`` is high and ``tready`` low, and ``tvalid`` only falls after a
transfer or in an ``hclk`` reset.

Descriptor stream
=================

Each admitted burst also gives one packet of four words on ``desc_*``, with
``tlast`` on the fourth. It is written into its FIFO after the burst's last
data word, and the n-th descriptor packet always belongs to the n-th data
packet. The two streams are otherwise independent, and their order at the
ports depends on the two sinks.

====  =======  ========================================
Word  Bits     Field
====  =======  ========================================
w0    [31:0]   ``est_freq``, sign-extended from 24 bits
w1    [31:26]  0
w1    [25:16]  ``est_tau``
w1    [15:0]   ``est_phase``
w2    [31:16]  ``est_peak_mag``
w2    [15:0]   ``est_peak_index``
w3    [31:26]  0
w3    [25]     aborted flag
w3    [24]     overflow flag
w3    [23:16]  burst number
w3    [15:0]   word count
====  =======  ========================================

* ``est_freq`` is the derotator's NCO step per raw sample in units of
  2 pi / 2^24 rad. A positive value means the received carrier was above
  nominal. For example, 100 kHz gives 100e3 / 136e6 x 2^24 = 12,336.
* ``est_tau`` is the burst's start within a bit, in 1/256 raw sample, from
  0 to 1023, with ``T0 = est_start + est_tau/256``. ``est_start`` is ``T0``
  rounded down to a multiple of 4 (low 16 bits). It is not sent, but it
  can be rebuilt from ``est_peak_index``, below.
* ``est_phase`` is the carrier phase at raw sample ``est_start``, in units
  of 2 pi / 2^16. It assumes a transmitter whose precoder starts each burst
  from a(-1) = a(-2) = +1, with k = 0 at the first preamble bit.
* ``est_peak_index`` is the raw index (low 16 bits, always even) of the
  decimated sample at which the correlation peaked, near the end of the
  preamble. It is about ``T0 + 510``. ``est_peak_mag`` is the metric at the
  peak, in the units of ``DETECT_THRESHOLD``.
* The burst number is the low 8 bits of ``BURSTS_DELIVERED`` including this
  burst, so the first burst after an rx reset is number 1.
* The word count is the number of data words actually written for the
  burst, including the last. It equals ``FRAME_LENGTH`` unless a flag is set.
* The overflow flag means that middle words were lost to a full data FIFO.
* The aborted flag means that the burst was cut short, by an rx reset or
  by the receiver's detect watchdog. The packet is then the burst's first
  words in order, followed by one word of zeros carrying ``tlast``, and the
  word count in w3 is the packet's length including that closing word. A
  burst cut by an ``hclk`` reset does not reach the ports at all.

Admission and a full FIFO
=========================

The receiver cannot stall, and a burst is admitted to the FIFOs whole or
not at all. The data FIFO and the descriptor FIFO hold 16 words each behind
the port's output register (four descriptors). When the sync word is found,
the burst is admitted only if the descriptor FIFO has at least four free
words and the data FIFO at least two, one beyond the entry kept in reserve. Otherwise it is dropped, counted
in ``BURSTS_DROPPED``, and nothing of it appears on either stream. The
receiver then returns to acquire or idle at once.

While an admitted burst is packed, a middle word is written only while the
data FIFO has at least two free entries, and the last word while it has
one. A burst that meets a full data FIFO (the sink holding
``m_axis_tready`` low) therefore loses middle words, but its last word
always gets in with ``tlast``. Its descriptor has the overflow flag set and
gives the number of words actually written. A packet is never merged with
the next one.

For example, with ``m_axis_tready`` held low from the start of a 32-word
burst into empty FIFOs, the sink later reads the words that fitted, then the
last word with ``tlast``, and a descriptor with flag 0 set and a word count
below 32. With
``desc_tready`` held low over five bursts, four descriptors fit, and the
fifth burst is dropped and counted.

Where requests meet
===================

=================================================  =================================================================================
Case                                               Outcome
=================================================  =================================================================================
register write during a burst                      read back at once, the burst in progress keeps its active set
``FRAME_LENGTH`` written mid-burst                 applies from the next burst, the current one keeps its length
``ENABLE`` cleared after a preamble is confirmed   the burst completes, then the receiver goes idle
``ENABLE`` cleared during acquisition              the search stops and a preamble not yet confirmed is missed
window registers written while the window is open  applies when the transfer lands, a burst already found completes
writes during a configuration transfer             each write lands in its register, the last set is always sent in a later transfer
write then read of one register, back to back      the read returns the new value
status read while the snapshot updates             returns the old or the new snapshot whole, never a mix
read of a counter as it wraps                      0xFFFF is followed by 0x0000
both streams offered at once                       independent, the order is free
data FIFO full                                     middle words lost, ``tlast`` kept, overflow flag in the descriptor
descriptor FIFO full at a sync word                burst dropped whole and counted
``rst_rx_n`` alone mid-transfer                    FIFO contents still delivered, the cut burst closed (below)
burst after ``rst_rx_n`` with old words waiting    admitted by the free counts, delivered after the closing words (below)
``hresetn`` alone mid-transfer                     both streams' ``tvalid`` low at once, the receiver drops its burst
both resets at once                                FIFOs discarded, the order of release is free
AHB access in the first cycle after ``hresetn``    taken normally
AHB access while the rx family is in reset         taken normally, ``STATUS[3]`` high, then ``STATUS[4]`` high
``STATUS[4]`` cleared as the flag sets it          the set wins, ``STATUS[4]`` stays 1
write then read of ``STATUS``, back to back        the read returns ``STATUS[4]`` cleared, unless the flag set it again
register write while the rx family is in reset     stored, sent when the rx family is out of reset
window closing in the cycle a peak is confirmed    the peak wins: a window open for sample ``est_peak_index + 105`` lets the burst through, and one that closes before that sample misses it
invalid sample in a preamble                       the burst is missed (see Samples and clocks)
sync word ending after the search limit            burst abandoned, counted in ``BURSTS_ABANDONED``
=================================================  =================================================================================

The resets need more words than the table gives, and follow.

Reset of the rx family alone
----------------------------

The AHB registers keep their values, and the slave keeps answering. The
FIFOs are not cleared by the rx reset, so every data word and descriptor
word written into them before the reset is still delivered, with normal
AXI4-Stream handshakes. A packet or descriptor whose first word has been
offered goes on during the reset. A new packet or descriptor is offered
only once the rx family runs again, about 2 ``clk_rx_d4`` and 2 ``hclk``
cycles after its release. A word already on offer when the reset came
stays on offer and may be taken during the reset.

When every word written before the reset has left the FIFOs, the ``hclk``
side closes the burst that the reset cut:

* A data packet left open gets one word of zeros with ``tlast``.
* If the last data packet's descriptor was cut part-way or had not begun,
  it gets one. The missing words among w0 to w2 are zero, and w3 is
  0x0200_0000 plus the packet's word count, including the closing word.

No padding packets are sent, and packets and descriptors still pair one to
one.

====================================================  =============================  ======================
Reset comes                                           Data stream                    Descriptor stream
====================================================  =============================  ======================
an 8-word burst whole in the FIFOs, descriptor taken  all 8 words, nothing more      nothing more
in packing, after 7 words of a 16-word burst          7 words, then zero with tlast  0, 0, 0, 0x0200_0008
after the last word of a 4-word burst, before w0      the 4 words                    0, 0, 0, 0x0200_0004
after w0 and w1 of that burst's descriptor            the 4 words                    w0, w1, 0, 0x0200_0004
before the burst's first data word was written        nothing                        nothing
====================================================  =============================  ======================

A burst that arrives after the reset is admitted by the rule of
section Admission and a full FIFO, counting the entries that the old words
still take, however long the sinks hold ``tready`` low. Its packet and
descriptor follow the closing words. For example, with ``FRAME_LENGTH`` at 2
and ``m_axis_tready`` held low, a burst whole in the FIFOs, a 2 ns pulse on
``rst_rx_n`` and a second burst give both packets in order once the sink
takes words, and ``BURSTS_DROPPED`` stays 0.

The receiver comes out of reset idle with the register defaults, and takes
the configuration set again from the transfer that follows the reset.
``STATUS[2]`` stays high until it has. No set sent before the reset is
taken after it, so the first burst after the reset is decoded with every
write made before or during the reset.

Further rx resets before the sinks have taken the older words are handled
the same way, however many come. The streams carry the words written before
each reset, then that reset's closing words, then what follows, and a burst
after any of them is admitted by the free counts alone. A reset that comes
with no word written since the one before changes nothing in the streams.

Reset of hclk alone
-------------------

The registers return to their reset values, with ``ENABLE`` at 0. Both
streams drop ``tvalid`` at once, which is correct because the sink is in
the same reset. The receiver drops any burst in progress, and the FIFOs'
write side accepts nothing until the release has been seen on its side.
Both FIFO pointers then start at zero together. The receiver stays idle
until software enables it again.

Both resets at once
-------------------

Each domain resets itself, and the releases may come in either order.
Nothing is drained, the FIFO contents are discarded, and the first word out
comes from the first burst admitted after both sides are ready again. The
registers are at their defaults, and the receiver stays idle until it is
enabled. Power-up behaves the same way.

No port accepts a transfer while the logic behind it is in reset. During
``hresetn`` the AHB slave reports OKAY with no register written, and both
streams keep ``tvalid`` low.

Timing at the ports
===================

=======================  =========  ============================
Figure                   Limit      Unit
=======================  =========  ============================
latency, sample to word  2,400 max  ``clk_rx`` cycles
throughput               1.0 min    bits per ``clk_rx_d4`` cycle
=======================  =========  ============================

The latency of a word is counted in ``clk_rx`` cycles from the first raw
sample of the word's last bit at ``rx_i``/``rx_q`` to the word's transfer on
``m_axis_tdata``, with ``m_axis_tready`` high. Bit k of a burst starts at raw
position ``T0 + 4k``, so the last bit of payload word j starts at
``T0 + 4 (192 + 32 j + 31)``, after the 128 preamble bits and the 64-bit
sync word. The throughput is the bits delivered on ``m_axis_tdata`` divided
by the ``clk_rx_d4`` cycles that their input took, four samples per bit.
