=======================================
Fifth route: rebuild on a new machine
=======================================

The build folders of the seventh full run were lost with the machine it ran on, so we
rebuilt the design from a clean checkout of commit 33383cc on a new one. The stage inputs
are those of release 1.0 (commit c429c42). This eighth full run decided two things: that
one command gives the same design again, and what the static IR figure comes from. The
run came after the release record was written (commit 5560577). Once its sign-off had
finished, ``make handoff-compare`` at commit 588f0a6, which adds the typical corner,
compared the typical-corner timing model with flat timing on its database for the
first time. Release 1.0's own comparison covered slow and fast only. A later reading
of its final database with the clock derates in showed release 1.0 over the skew
target.

What was run
============

A clone with ``build/`` linked to an empty cache folder, at six threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make flow-final``
     - 33383cc
     - 3 h 10 min
     - ``final.odb`` and ``final.gds``
   * - ``make signoff``
     - 33383cc
     - 1 h 31 min (DRC 4,786 s)
     - SIGNOFF OPEN, 28 passed, open: ``mutants``; every own check passed and the target
       exited 0
   * - ``make handoff``
     - 33383cc
     - 6 min 36 s
     - every view written and read back (211 ports, both SDCs without an unmatched object)
   * - ``make handoff-compare``
     - 588f0a6
     - 6 min 12 s
     - the three models against flat timing, below
   * - ``.ci/run`` on another clean clone, with an empty ``HOME``
     - 33383cc
     - 20 min 6 s
     - passed, "1 passed, 0 failed"

The same design again
=====================

Every figure matched the seventh run's. The sign-off's figures agree with
``runs/signoff.csv`` to the digits it keeps, the clock check's output
(``runs/excerpts/route-fifth-signoff-clocks.txt``) is the same line for line, and so is
the hold-buffer report by stage, clock pair and pin kind. The mutant check drew the same
30 mutants and left the same five survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh run
     - This run
   * - setup, worst (func, slow)
     - +0.231 ns
     - +0.231 ns
   * - hold, worst (fast)
     - +0.048 ns
     - +0.048 ns
   * - clock skew clk_rx, worst crossing
     - 0.533, 0.380 ns
     - 0.533, 0.380 ns
   * - power, IR drop on ``VDD``
     - 37.29 mW, 0.54%
     - 37.29 mW, 0.54% (5.83 mV)
   * - cells, area, wire
     - 58,055, 977,160 um2, 2.42 m
     - 58,055, 977,160 um2, 2.42 m
   * - DRC, kit tables, LVS
     - none, none, clean
     - none, none, clean
   * - mutants
     - 25 of 30, control 15 of 20
     - 25 of 30, control 15 of 20

Each proof of a mutant ran under ``prlimit --cpu=20``. A separate mutant run with
``patience`` raised from 3 to 10 gave the same 20 s limit, so more patience cannot give the
undecided survivor in ``brx_detect_estimator.sv`` more time.

Static IR drop
==============

The drop on ``VDD`` is under 1.2 mV almost everywhere. Two spots stand out: 5.8 mV in the
central gap at (758, 1,183) um and 2.2 mV at (800, 300) um
(``runs/excerpts/route-fifth-rebuild-ir.txt``). We looked at the first from the
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv`` and the supply wires in the
database.

The Metal1 rails of rows 311 to 313 in the central gap begin at x = 755.0 um. The Metal5
straps of the bank column stop at 746.7 um, so the first connection to the grid is the
TopMetal1 via stack at 807.4 um. The rails' west ends hold two sg13g2_buf_16 clock buffers
(``clkbuf_2_0_u_replay`` and ``clkbuf_leaf_40_u_derot``) and the balance buffers beside
them. In the analysis's network the rail at y = 1,183.14 um carries up to 117 uA on either
side of x = 794 um, but only 19 nA between 793.7 and 795.2 um, where it passes under the
decap cells ``FILLER_312_1653`` (sg13g2_decap_4) and ``FILLER_313_1651``
(sg13g2_decap_8). The pins step there from 1.60 to 5.65 mV, and the buffers at the west
end read 5.7 to 5.83 mV. In the database the rail is one wire from 755.0 to 1,148.2 um,
so the step comes from the way the network joins those decap cells' pins to the rail, and
not from a break in the metal. It fits the rise from 0.21% to 0.31% that came with the
decaps on one database in the sixth run. We did not take this further, since either figure is far under the 3%
limit. The second spot was not examined.

Timing models at the typical corner
===================================

``make handoff-compare`` now includes typ_1p20V_25C. The typical model sits between the
slow and fast ones, and the same three causes as in the record "Hand-off views against
flat timing" explain its differences from flat timing: no OCV in the model, no clock port
driver, and one clock-to-output per output. Worst figures of each group in ns, flat with
the committed SDC (``runs/excerpts/route-fifth-rebuild-compare.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Typical flat
     - Typical model
     - Slow flat
     - Slow model
   * - sample inputs
     - setup
     - -0.051
     - -0.130
     - -0.022
     - -0.144
   * - sample inputs
     - hold
     - 0.725
     - 0.602
     - 1.113
     - 0.918
   * - AHB-Lite inputs
     - setup
     - 1.606
     - 1.572
     - 2.721
     - 2.673
   * - AHB-Lite outputs
     - latest output
     - 3.768
     - 3.477
     - 6.282
     - 5.793
   * - AHB-Lite outputs
     - earliest output
     - 1.169
     - 3.477
     - 1.867
     - 5.793
   * - stream outputs
     - latest output
     - 1.415
     - 1.238
     - 2.276
     - 1.980
   * - TREADY inputs
     - hold
     - 0.241
     - 0.085
     - 0.341
     - 0.065

No figure rests on the SRAM Liberty. The slow figures differ from the earlier record's,
which came from the third route's database.

Clock skew with the derates in
==============================

The clock check averages each clock pin's early and late arrivals, so that the 5%
derates cancel, and here it printed the seventh run's figures again (``clk_rx``
0.533 ns). The specification's targets hold at slow with OCV, so we read this run's
final database again afterwards, in OpenSTA inside ``openroad``, with the derates in.
The session loaded a copy of ``final.odb``, the committed functional SDC with its 5%
derates, propagated clocks and the clock check's own slow extraction of this database
(``check_clocks.slow.spef``, capacitance scaled by 1.12). For each clock it took the
latest late and the earliest early rising arrival over the 7,149 register and SRAM
clock pins, and removed the common path's pessimism at that pair's last common tree
point. The reading is not a committed script.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latest late arrival (ns)
     - Earliest early arrival (ns)
     - Common point, pessimism removed (ns)
     - Skew (ns)
   * - ``clk_rx``
     - 2.473, ``u_replay.next_select[1]``
     - 1.732, ``u_replay.capture_word[88]``
     - ``clkbuf_u_gate_root/X``, 0.067
     - 0.674
   * - ``clk_rx_d2``
     - 2.341, ``u_interp.a0_q[8]``
     - 1.804, ``u_detect.act_sync_word[62]``
     - ``clkbuf_u_gate_d2/X``, 0.068
     - 0.470
   * - ``clk_rx_d4``
     - 2.374, ``u_cdc.u_data_fifo.u_sync_read_pointer.stage1[1]``
     - 1.849, ``u_trellis.u_filter_0.filtered_re[2]``
     - ``clkbuf_u_gate_d4/X``, 0.067
     - 0.458
   * - ``hclk``
     - 1.270, ``u_ahb.hold_detect_threshold[11]``
     - 1.019, ``u_cdc.hclk_reset_request``
     - the ``hclk`` port, 0
     - 0.251

Each figure is a lower bound, since only the extreme pair of each clock was read and
another pair with less common path could give more. The crossings were not read this
way. ``clk_rx`` at 0.674 ns is over the 0.6 ns target, so release 1.0 misses the
specification's skew target as the specification states it. The latest ``clk_rx``
arrival, 2.473 ns, stays within the 2.7 ns insertion delay target.

Not checked
===========

Dynamic IR drop, and the second IR spot. The typical SPEF and model were read only by the
comparison. Skew with the derates in was read for each clock's extreme pair only, and not
at the crossings, at fast or in shift.
