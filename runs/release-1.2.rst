===========
Release 1.2
===========

Release 1.2 of brx is commit 2bcae23. It adds ``STATUS[4]`` (``RX_RESET_SEEN``) and reads
ID version 2, as a metal-only change of release 1.1's layout made with spare cells alone.
Its ``make signoff`` from a clean checkout gives SIGNOFF PASS with 30 checks passed.
``frozen`` passes with no cell added, removed, moved or resized, every own check passes
but the configuration race on the pending list, and ``make handoff`` and
``make handoff-compare`` pass on the edited database. Release 1.2 is not signed off,
because a design is signed off only when the sign-off run and every own check pass, and
``make check-config-race`` fails.

Release run
===========

A clone of 2bcae23, with ``build/`` a link to an empty cache folder and the locked
limits beside it so that ``lock`` compared, ran ``make signoff``, then ``make handoff`` and
``make -j2 handoff-compare``, one after the other. The flow and the edit ran at the
default six threads and the sign-off tool at ``-j 8``. While the base's flow ran, a
``signoff run --release`` of the development checkout (42 min at ``-j 8``) and a pair
report on the development database (3 min) ran beside it, which is part of why the base
took longer than the development run's.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make signoff``: release 1.1's build sources through the patch, its flow from
       empty in ``build/base``, and the digest check
     - 2bcae23
     - 3 h 7 min 37 s to ``final.gds`` (11:37:49 to 14:45:26 UTC); digest 21 s
     - ``gds_digest: PASS 34 layers equal``
   * - the same ``make signoff``: the edit, its routing and GDS
     - 2bcae23
     - 18 min 55 s (14:45:47 to 15:04:42)
     - routed in two attempts, as in the development run; 7 masks changed
   * - the same ``make signoff``: ``signoff run signoff/brx.toml -j 8 --record``
     - 2bcae23
     - 1 h 12 min 12 s (DRC 4,320 s)
     - ``SIGNOFF PASS brx: 30 passed; not applicable: rebuilt, levels, faults,
       record``. ``frozen`` 12 of 12 (0 changes on every item, the one listed clock
       sink allowed); mutants 26 of 30 and 14 of 20 (the bar); DRC, LVS and antenna
       clean. The 16 figures that ``--record`` wrote to ``runs/signoff.csv`` equal the
       committed ones digit for digit (``git diff`` empty)
   * - the same ``make signoff``: the own checks
     - 2bcae23
     - 28 min 34 s (16:17:56 to 16:46:30); 5 h 8 min 41 s for the whole target
     - every one passed but ``make check-config-race``, which failed as the pending list
       says; the target exited 0
   * - ``make handoff``
     - 2bcae23
     - 12 min 32 s, beside a CI dry run
     - exit 0, every view written and read back
   * - ``make -j2 handoff-compare``
     - 2bcae23
     - 6 min 42 s
     - exit 0: every model of each mode and corner within 0.0000 ns of flat timing,
       the clock-tree arcs within 0.0000 ns, every stand-alone SDC within 0.0005 ns;
       tolerance 0.001 ns
   * - ``make flow-pair-report`` with ``FLOW_DIR=build/eco``, on the sign-off's parasitics
     - 2bcae23
     - 2 min 53 s, beside the own checks
     - the worst path of each clock pair (below), equal to the development run's
   * - ``make doc-picture``
     - 2bcae23
     - 1 min 3 s, beside the sign-off tool
     - ``doc/images/eco.png``, ``final.png`` and ``placed.png``
   * - ``.ci/run`` on a clean clone with an empty ``HOME``, holding this record's files but
       for the hand-off figures of this record and its hand-off excerpt
     - a44bb53 less those two text files
     - 23 min 56 s, beside ``make handoff``
     - passed: "1 passed, 0 failed"

The edited database, its DEF and its netlist are byte for byte those of the development
run below, and its GDS equals that run's on all 34 layers (the files differ only in the
header's date), so the figures of both runs agree to the last digit. The recorded figures
that ``--record`` wrote equal the committed ``runs/signoff.csv``, so the file is
unchanged.

Release 1.1 against release 1.2
===============================

Release 1.1's figures are from its release run (record "Release 1.1"), release 1.2's
from this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - spare cells in use, by kind (of 94 each)
     - none
     - flip-flop 1, NAND2 1, NOR2 3, MUX2 4, inverter 1; buffer, delay cell and
       diode none
   * - spare cells in use, by group
     - none
     - c7r2 (``hclk``) 7: the flip-flop, NAND2, two NOR2, two MUX2, inverter;
       c7r1 (``clk_rx_d4``) two MUX2; c7r3 (``clk_rx_d4``) one NOR2
   * - nets rerouted
     - \-
     - 30: 21 routed whole (9 new, 3 read mux outputs, the gated clock leaf that the
       flip-flop left, 6 spare ties, 2 nets in the way), 9 with a branch added
   * - masks changed
     - \-
     - 7 of 34 GDS layers: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - ``frozen``
     - not run
     - 12 of 12 items: 0 cells added, removed, resized or moved; ports, pins, pin
       order, outline and placement held; front end and cells unchanged; Via4, Metal5,
       TopVia1 and TopMetal1 unchanged; one clock sink moved (``spare_c7r2_flop_1``,
       listed under ``except``)
   * - verdict of ``make signoff``
     - OPEN, mutants on the pending list (25 of 30)
     - PASS, 30 checks (mutants 26 of 30, control 14 of 20, the bar)
   * - setup, worst, func at slow
     - +0.047 ns
     - +0.047 ns, the same ``u_derot`` path
   * - setup at typ and fast, func
     - not recorded
     - +2.440 and +2.933 ns
   * - hold, worst, at fast / at slow
     - +0.051 / +0.140 ns
     - +0.051 / +0.140 ns
   * - the edit's paths, worst
     - \-
     - setup +3.806 ns (``u_ahb.address[9]`` to ``hrdata[1]``), hold +0.141 ns (the
       flip-flop's scan output)
   * - ``hclk`` to ``hclk`` setup, worst (output budget)
     - +4.294 ns to ``hrdata[7]``
     - +3.806 ns to ``hrdata[1]``, through the ID mux
   * - ``clk_rx_d2`` to ``clk_rx_d4`` setup, worst
     - +3.937 ns (register)
     - +3.180 ns (``u_cdc.u_gate_write`` enable, newly capped at 7.353 ns)
   * - skew with OCV at slow: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``
     - 0.473 / 0.374 / 0.389 / 0.218 ns
     - 0.473 / 0.374 / 0.389 / 0.218 ns, ``hclk`` with the reused flip-flop
   * - insertion at the late arrival: ``clk_rx`` / ``clk_rx_d2`` / ``clk_rx_d4`` / ``hclk``
     - 2.584 / 2.539 / 2.484 / 1.288 ns
     - 2.584 / 2.539 / 2.484 / 1.289 ns
   * - skew reported at fast (``clk_rx``) and in shift
     - 0.308 and 0.524 ns
     - 0.308 and 0.524 ns
   * - power on the workload, slow
     - 37.609 mW
     - 37.612 mW
   * - static IR drop, VDD / VSS
     - 0.34% / 0.11%
     - 0.335% (3.62 mV) / 0.111% (1.2 mV)
   * - wire length
     - 2.458 m
     - 2.461 m
   * - sign-off DRC, LVS, antenna
     - clean
     - clean
   * - flow to GDS from empty, six threads
     - 2 h 12 min (clean rebuild)
     - 3 h 8 min for the base, then 19 min for the edit
   * - sign-off tool / own checks
     - 1 h 12 min 25 s (clean rebuild, DRC 3,305 s) / 19 min 10 s
     - 1 h 12 min (DRC 4,320 s) / 28 min 34 s
   * - ``make handoff`` / ``handoff-compare``
     - 6 min 55 s / 7 min 46 s (clean rebuild)
     - 12 min 32 s / 6 min 42 s

The edit
========

The release run's edit summary and routing log equal the development run's line for line
(runs/excerpts/release-1.2-dev-edit.txt). ``eco/release-1.2/nets.py`` simulated the
released netlist with 8,192 random patterns and found the nets of each function the edit
needs. ``edit.tcl`` took the one with the
fewest loads at the level it needs:

=========================  ==================================  =====  ===========
Function                   Net                                 Level  Loads, then
=========================  ==================================  =====  ===========
STATUS offset decode       ``_053175_``                        low    2, then 4
write strobe               ``u_ahb.write_phase``               high   3, then 4
``hwdata[4]``              ``net9079`` (its input buffer)      high   3, then 4
read strobe                ``net8882``                         low    6, then 7
rx reset flag              ``u_ahb.rx_in_reset_seen``          high   5, then 6
ID offset decode           ``_052494_``                        low    2, then 4
=========================  ==================================  =====  ===========

All four ``hclk`` spare flip-flops stand behind u_ahb's configuration gate. The one
nearest to the STATUS decode, ``spare_c7r2_flop_1``, took its clock from
``clknet_5_13__leaf_hclk_regs``, an ungated ``hclk`` leaf 81 um away with 4 loads, and
its reset from ``net8996`` of the ``hresetn`` buffer tree (98 nets), 59 um away. Its scan
input (``_000982_``) and enable stay, and its output still feeds the next scan input.
With placement parasitics the hold margin into its D at fast was 0.308 ns, so no delay
cell went in.

=========================  ==========  ======================  ==========================================
Spare cell                 Kind        Group                   Output
=========================  ==========  ======================  ==========================================
``spare_c7r2_flop_1``      flip-flop   c7r2 (``hclk``)         ``STATUS[4]``
``spare_c7r2_nand2_0``     NAND2       c7r2                    ``eco_status_clear_n``
``spare_c7r2_nor2_0``      NOR2        c7r2                    ``eco_status_clear``
``spare_c7r2_mux2_1``      MUX2        c7r2                    ``eco_reset_seen_keep``
``spare_c7r2_nor2_1``      NOR2        c7r2                    ``eco_reset_seen_hold_n``
``spare_c7r2_inv_1``       INV         c7r2                    ``eco_reset_seen_next``
``spare_c7r3_nor2_1``      NOR2        c7r3 (``clk_rx_d4``)    ``eco_status_read``
``spare_c7r2_mux2_0``      MUX2        c7r2                    ``eco_hrdata_4``
``spare_c7r1_mux2_1``      MUX2        c7r1 (``clk_rx_d4``)    ``eco_hrdata_0``
``spare_c7r1_mux2_0``      MUX2        c7r1                    ``eco_hrdata_1``
=========================  ==========  ======================  ==========================================

No diode was needed: the antenna check found no break on the edit's 30 nets or anywhere
else, so the mending path of ``finish.tcl`` did not act.

Routing
-------

``route.py`` routed 21 nets whole and added 9 branches, on Metal2 to Metal4 with Via1 pin
access, every other net held. The first attempt failed on two held nets in the way of new
pins (``_004795_`` and the tie ``spare_c7r1_tielo_2_out``, both on Metal1 to Metal3), and
``route.sh`` routed them whole in the second:

::

    nets routed whole: 21, branches added: 9, layers Metal2 to Metal4
      whole  eco_hrdata_4, 2 pins: 344.5 um on Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3, antenna violations 0
      whole  net9165, 2 pins: 314.2 um on Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3, antenna violations 0
      branch u_ahb.rx_in_reset_seen to spare_c7r2_nor2_1/A, tapped on Metal2 at (1524.10, 542.37) 367.8 um away: 369.7 um ...
      branch net8882 to spare_c7r3_nor2_1/A, tapped on Metal2 at (1687.31, 612.09) 291.9 um away: 292.0 um ...
    changed layers: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
    Metal5, Via4 and above: unchanged
    nets outside the request with the same wire: 57241 of 57241
    router DRC: 0

The whole nets are the nine new ones, the three read mux outputs in front of the output
buffers, the gated clock leaf that the flip-flop left, the six spare ties whose pins left
them, and the two nets in the way.

Masks
-----

``scripts/gds_digest.py changed`` on the base's and the edit's final GDS (part of the
release's own checks) counts the masks by GDS layer. Seven changed, all in the chosen set,
and every other layer, the front end and Via4 to TopMetal1 among them, is the same shape
for shape:

==========  =========  ==============  =============
Layer       GDS        Shapes before   Shapes after
==========  =========  ==============  =============
Metal1      8/0        3,581,202       3,581,211
Via1        19/0       1,563,869       1,563,878
Metal2      10/0       2,418,662       2,418,751
Via2        29/0       893,636         893,667
Metal3      30/0       913,544         913,630
Via3        49/0       440,531         440,550
Metal4      50/0       84,764          84,793
==========  =========  ==============  =============

Metal1 and Via1 change only for pin access: the cells' pins lie on Metal1, and
``route.py`` lists 79 pins reached through Via1 with its Metal1 enclosure (the counts
above are net of the shapes that the whole nets lost and gained). ``[frozen] layers`` holds
Via4, Metal5, TopVia1 and TopMetal1 in the sign-off, and ``base_layers`` the front end and
the cells.

Setup and hold by clock pair
============================

``make flow-pair-report`` gives the worst setup path at slow and the worst hold path at
fast of each clock pair, ports included, in both modes, on the sign-off's parasitics
(runs/excerpts/release-1.2-pairs.txt, beside release 1.1's
runs/excerpts/release-1.1-pairs.txt). Every pair is met. These pairs moved:

.. list-table::
   :header-rows: 1

   * - Mode, check, launch to capture
     - Release 1.1
     - Release 1.2
     - Cause
   * - func setup, ``hclk`` to ``hclk`` and to ports
     - +4.294 ns to ``hrdata[7]``
     - +3.806 ns to ``hrdata[1]``
     - the ID mux in front of ``hrdata[1]``'s output buffer; the path from
       ``u_ahb.address[9]`` arrives at 6.840 ns against the 10 ns output budget
   * - shift setup, ``hclk`` to ports
     - +17.694 ns
     - +17.206 ns to ``hrdata[1]``
     - the same mux
   * - func setup, ``clk_rx_d2`` to ``clk_rx_d4``
     - +3.937 ns (register)
     - +3.180 ns (``u_cdc.u_gate_write`` enable)
     - the divided-clock gate caps of design review W1, a constraint change; the
       layout of the path is release 1.1's
   * - func hold, ports to ``hclk`` (``scan_in[7]``)
     - +0.106 ns
     - +0.100 ns
     - the reused flip-flop's clock pin joined the leaf ``clknet_5_13__leaf_hclk_regs``,
       whose other sinks now clock 6 ps later
   * - func hold, ``hclk`` to ports; shift hold, ``hclk`` to ports and ports to ``hclk``
     - +0.316, +0.094 and +0.092 ns
     - +0.323, +0.101 and +0.086 ns
     - the same leaf

The worst setup (+0.047 ns, ``u_derot``) and the worst hold (+0.051 ns at fast) of the
block are release 1.1's own paths, untouched by the edit. Other pairs moved by 1 ps at
most (``clk_rx`` to ``clk_rx_d2`` setup +1.261 against +1.262 ns, a change of the
clock tree's extraction near the rerouted leaf) or kept their figure.

Paths through the reused flip-flop and the muxes
================================================

``eco/paths.tcl``, run by ``make signoff`` after the sign-off tool, reports the worst
path through each new net and through the flip-flop's output, setup at slow and hold at
fast in functional mode, on the sign-off's parasitics of the edited database (the full
path reports of the flip-flop and the ``hrdata[1]`` mux are in
runs/excerpts/release-1.2-paths.txt):

.. code-block:: text

   Setup at slow_1p08V_125C
   through               start                          end                 arrival    slack
   spare_c7r2_nand2_0/Y  hwdata[4]                      spare_c7r2_flop_1    12.466    7.717
   spare_c7r2_nor2_0/Y   hwdata[4]                      spare_c7r2_flop_1    12.466    7.717
   spare_c7r2_mux2_1/X   hwdata[4]                      spare_c7r2_flop_1    12.466    7.717
   spare_c7r2_nor2_1/Y   hwdata[4]                      spare_c7r2_flop_1    12.466    7.717
   spare_c7r2_inv_1/Y    hwdata[4]                      spare_c7r2_flop_1    12.466    7.717
   spare_c7r2_flop_1/Q   spare_c7r2_flop_1              hrdata[4]             2.360    8.286
   spare_c7r3_nor2_1/Y   u_ahb.address[9]               hrdata[4]             5.444    5.203
   spare_c7r2_mux2_0/X   u_ahb.address[9]               hrdata[4]             6.435    4.211
   spare_c7r1_mux2_1/X   u_ahb.address[9]               hrdata[0]             6.794    3.852
   spare_c7r1_mux2_0/X   u_ahb.address[9]               hrdata[1]             6.840    3.806

   Hold at fast_1p32V_m40C
   spare_c7r2_nand2_0/Y  u_ahb.write_phase              spare_c7r2_flop_1     0.864    0.413
   spare_c7r2_nor2_0/Y   u_ahb.write_phase              spare_c7r2_flop_1     0.864    0.413
   spare_c7r2_mux2_1/X   spare_c7r2_flop_1              spare_c7r2_flop_1     0.749    0.309
   spare_c7r2_nor2_1/Y   spare_c7r2_flop_1              spare_c7r2_flop_1     0.749    0.309
   spare_c7r2_inv_1/Y    spare_c7r2_flop_1              spare_c7r2_flop_1     0.749    0.309
   spare_c7r2_flop_1/Q   spare_c7r2_flop_1              spare_c7r2_flop_0     0.630    0.141
   spare_c7r3_nor2_1/Y   u_ahb.address[3]               hrdata[4]             1.293   10.759
   spare_c7r2_mux2_0/X   spare_c7r2_flop_1              hrdata[4]             0.859   10.324
   spare_c7r1_mux2_1/X   u_ahb.address[3]               hrdata[0]             1.075   10.540
   spare_c7r1_mux2_0/X   u_ahb.sync_errors[1]           hrdata[1]             1.056   10.521

The setup paths into the flip-flop start at ``hwdata[4]``, whose input budget puts its
arrival late in the ``hclk`` cycle, and still have 7.7 ns to spare. The tightest hold is
the flip-flop's scan output into the next register of chain 7 (``spare_c7r2_flop_0``),
+0.141 ns. The set path from the synchronised rx reset flag goes through
``spare_c7r2_nor2_1`` and ``spare_c7r2_inv_1``, where the flip-flop's own keep loop is
the worst at +0.309 ns, so no spare delay cell was needed. The output paths' hold is
checked against the ``hrdata`` hold budget and has over 10 ns.

Skew and insertion delay with OCV
=================================

``make check-clocks`` in the release run (part of runs/excerpts/release-1.2-own-checks.txt)
measures every clock pin of the edited database, the reused flip-flop among ``hclk``'s
603, with the sign-off's way of extraction:

.. code-block:: text

   Clock trees at final, func mode, corner slow_1p08V_125C, held to the targets
   clock       pins SRAM    early     late   skew limit          insertion limit          averaged
   clk_rx      1382   16    2.039    2.584  0.473  0.60 met          2.584  2.70 met         0.314
   clk_rx_d2   3084    2    2.061    2.507  0.374  0.60 met          2.539  3.00 met         0.249
   clk_rx_d4   2174    0    2.024    2.484  0.389  0.60 met          2.484  3.00 met         0.235
   hclk         603    0    1.041    1.289  0.218  0.60 met          1.289     -             0.131
     clk_rx met: late spare_c1r5_flop_1/CLK 2.584 under clkbuf_leaf_28_u_replay/X,
         early u_in.ahead_high[14]$_DFFE_PN0P_/CLK 2.039 under clkbuf_leaf_47_u_gate_root_registers/X,
         common to clkbuf_u_gate_root/X, 0.072 ns removed
     hclk met: late u_ahb.window_length[6]$_DFFE_PN0P_/CLK 1.289 under clkbuf_leaf_4_u_ahb.clk_config/X,
         early u_cdc.u_data_fifo.read_pointer[4]$_DFFE_PN0P_/CLK 1.041 under clkbuf_5_7__f_u_cdc.clk_read/X,
         common to clkbuf_0_hclk/X, 0.029 ns removed
   crossing               kind  launch capture   skew limit
   clk_rx > clk_rx_d2     data     207     213  0.456  0.60 met, and 3 input ports
   clk_rx > clk_rx_d2     reset      1    1430  0.393  0.60 met
   clk_rx > clk_rx_d4     data  only 2 input ports, shown only
   clk_rx > clk_rx_d4     reset      1     912  0.405  0.60 met
   clk_rx_d2 > clk_rx     data     116      98  0.461  0.60 met
   clk_rx_d2 > clk_rx     gate       2       2  1.640     -  shown only
   clk_rx_d2 > clk_rx_d4  data     210     210  0.456  0.60 met
   clk_rx_d2 > clk_rx_d4  gate       1       3  1.616     -  shown only
   clk_rx_d4 > clk_rx_d2  data      34      59  0.335  0.60 met
   check_clocks: PASS
   Clock trees at final, func mode, corner fast_1p32V_m40C, reported
   clock       pins SRAM    early     late   skew limit          insertion limit          averaged
   clk_rx      1382   16    0.885    1.225  0.308  0.60 reported     1.225  2.70 reported    0.235
   clk_rx_d2   3084    2    0.912    1.142  0.198  0.60 reported     1.142  3.00 reported    0.128
   clk_rx_d4   2174    0    0.897    1.110  0.183  0.60 reported     1.110  3.00 reported    0.113
   hclk         603    0    0.434    0.554  0.119  0.60 reported     0.556     -             0.073
   crossing               kind  launch capture   skew limit
   clk_rx > clk_rx_d2     data     207     213  0.220  0.60 reported, and 3 input ports
   clk_rx > clk_rx_d2     reset      1    1430  0.167  0.60 reported
   clk_rx > clk_rx_d4     data  only 2 input ports, shown only
   clk_rx > clk_rx_d4     reset      1     912  0.182  0.60 reported
   clk_rx_d2 > clk_rx     data     116      98  0.226  0.60 reported
   clk_rx_d2 > clk_rx     gate       2       2  0.748     -  shown only
   clk_rx_d2 > clk_rx_d4  data     210     210  0.196  0.60 reported
   clk_rx_d2 > clk_rx_d4  gate       1       3  0.737     -  shown only
   clk_rx_d4 > clk_rx_d2  data      34      59  0.186  0.60 reported
   check_clocks: REPORTED, every figure measured

In shift mode, where the rx family is one clock, ``clk_rx`` reads 0.524 ns and ``hclk``
0.218 ns, reported. Skew and insertion are release 1.1's on every rx clock, since the
edit touched no rx clock net. On ``hclk`` the latest pin is 1 ps later than in release 1.1's run; the
reused flip-flop's clock pin is neither the earliest nor the latest.

Sign-off
========

``signoff run signoff/brx.toml -j 8 --record`` in the release run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  bench        15 of 15 items passed, 152 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 213 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  corners      12 of 12 items passed, 222 s
   PASS  slack        42 of 42 items passed, 224 s
   PASS  macros       7 of 7 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 270 s
   PASS  crossings    9 of 9 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 287 s
   PASS  frozen       12 of 12 items passed, 382 s
   PASS  exceptions   3 of 3 items passed, 427 s
   PASS  constrained  19 of 19 items passed, 429 s
   PASS  clocks       22 of 22 items passed, 429 s
   PASS  sdc          21 of 21 items passed, 431 s
   PASS  power        4 of 4 items passed, 697 s
   PASS  lvs          10 of 10 items passed, 1210 s
   PASS  routing      6 of 6 items passed, 1970 s
   PASS  ir           2 of 2 items passed, 2093 s
   PASS  gatesim      22 of 22 items passed, 2123 s
   PASS  mutants      2 of 2 items passed, 2498 s
   PASS  rtl          7 of 7 items passed, 2715 s
   PASS  drc          3 of 3 items passed, 4320 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS brx: 30 passed; not applicable: rebuilt, levels, faults, record

The ``equiv`` check proved the edited netlist equal to the synthesis of release 1.2's
RTL (``build/flow/synth.v``, release 1.1's synthesis settings) with no point left
unproved, and ``rtl`` to the RTL itself. ``gatesim`` ran every bench run on both
netlists. ``frozen`` compared the edited database with the base rebuilt in the same
run, whose GDS had equalled release 1.1's digest. The mutant draw caught 26 of 30 and 14
of 20 in control logic, the bar exactly. The development run's draw caught 15 of 20,
since ``brx_detect_estimator.sv:299`` was set aside as unobservable there and survives
here. No mutant was drawn in the new logic.

``signoff run signoff/brx.toml -j 8 --release``, the release bars with nothing open,
ran on the development checkout at 2bcae23. Its sources are the release's, and its
``build/eco``, made at 3f461c9, holds a final database, DEF and netlist that are byte for
byte the release run's and a GDS equal to it on all 34 layers (the files differ only in
the GDS header's date). It gave ``SIGNOFF PASS brx: 31 passed; not applicable: rebuilt,
levels, faults`` in 42 min 10 s, with ``goals`` (latency 2,326 of 2,400 cycles, one bit
per ``clk_rx_d4`` cycle, die area under 2.9 mm²) and ``record`` (18 of 18 figures within
2% of ``runs/signoff.csv``) passed. Its mutant draw also caught 26 of 30 and 14 of 20
(excerpt runs/excerpts/release-1.2-release-bars.txt).

With the caps of design review W1, the unit gates' enables read on the edited database
with the sign-off's slow parasitics (the development run's figures, whose database the
release run's equals)::

    u_cdc.u_gate_write.u_icg/GATE    setup slack 3.180 ns, hold slack 2.351 ns
    u_sync.u_gate.u_icg/GATE         setup slack 3.203 ns, hold slack 1.895 ns
    u_trellis.u_gate.u_icg/GATE      setup slack 3.894 ns, hold slack 2.109 ns
    u_detect.u_gate.u_icg/GATE       setup slack 11.356 ns, hold slack 2.433 ns
    u_hb.u_gate.u_icg/GATE           setup slack 12.108 ns, hold slack 1.828 ns
    u_interp.u_gate.u_icg/GATE       setup slack 11.041 ns, hold slack 2.089 ns

The pair report above finds the same worst enable (+3.180 ns) in the release run.

Own checks
==========

``make signoff`` ran these after the sign-off tool on ``build/eco``
(runs/excerpts/release-1.2-own-checks.txt):

.. code-block:: text

   check_clocks: PASS              slow func, held (above); fast and shift reported
   check_keepout: PASS             Metal5 inside the square: 0.0 um2 of 48400 um2, from 0 nets
   FLOORPLAN CHECK PASS            inset 2.88/3.78 um, nine SRAMs, 47 spare groups, 752 spare
                                   cells, 0 signal shapes above Metal5, TopMetal2 free
   scan shift: PASS                eight chains (955, 957, 943, 939, 939, 941, 946 on clk_rx,
                                   603 on hclk with the reused flip-flop), 1,978 cycles at 40 ns
   four-state: PASS                24 points known after both resets
   check-config-race failed, as the pending list says (4 of 5 trials assert)
   kit deck markers in final_brx_nwell_metaln.lyrdb: none
   check_gds_outline: PASS, every shape on 34 layers lies inside the die outline
   check_kit_drc_abutment: PASS, no marker in abutment_abutment_full.lyrdb
   gds_digest: 7 of 34 layers changed: 8/0 10/0 19/0 29/0 30/0 49/0 50/0
   eco paths: 10 new nets reported at slow and at fast (above)

Each check has a fault target that makes it fail on a broken input. Those were run when
each check landed and, for the base digest, in the development run (``make
check-base-fault`` failed on one moved Metal2 shape, layer 10/0 alone); they were not run
again in the release run.

Hand-off views
==============

``make handoff`` wrote every view from the edited database and read each back
(runs/excerpts/release-1.2-handoff.txt): the GDS with the SRAM layouts, the LEF, the
netlists with and without supplies, twelve timing models (early and late, func and shift,
slow, typical and fast), SPEF at each corner, an SDC for each mode and corner and the pin
table. The netlist with supplies agreed with the database on 438,948 pins, 252,791 of
them supply pins (release 1.1: 438,939, the nine more being the edit's new connections),
and every view names the same 211 ports. ``make handoff-compare`` held every model to
flat timing, 726 figures a corner in func and 780 in shift, with the largest difference
under 0.05 ps against the 1 ps tolerance, the clock-tree arcs equal, and each stand-alone
SDC's port slacks within 0.5 ps of the committed SDC's. The models' insertion delays
(every flip-flop and SRAM clock pin, the port's driver not counted) equal the
development run's and the integration notes' table:

=============  ===============  ===============  ===============
Clock pin      Slow             Typical          Fast
=============  ===============  ===============  ===============
``clk_rx``     2.001-2.558 ns   1.285-1.715 ns   0.874-1.213 ns
``hclk``       0.935-1.172 ns   0.595-0.754 ns   0.395-0.512 ns
=============  ===============  ===============  ===============

Layout
======

.. image:: ../doc/images/eco.png

The edit in the release run's routed database, around ``u_ahb`` in the east of the
die: the 21 nets routed whole in red, the 9 tapped nets with their branches in yellow,
and the 10 spare cells in use in cyan, over the unchanged cells. ``make doc-picture`` at
2bcae23 in the release run drew this picture and ``doc/images/final.png`` and
``placed.png`` (kept as ``release-1.1-final.png`` and ``release-1.1-placed.png`` since
release 1.3) pixel for pixel as committed from the development run (ImageMagick
``compare -metric AE``: 0 on each).

Development run
===============

Before the release commit, the same targets ran in the development checkout (base
rebuilt from empty at d198e06, edit and sign-off at 3f461c9):

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make check-base`` in a clean clone, six threads, other runs beside it
     - d198e06
     - 2 h 25 min
     - ``gds_digest: PASS 34 layers equal``
   * - ``make check-base-fault`` in the same clone
     - 1b9bba8
     - 22 s
     - one Metal2 box of the top cell moved by 0.01 um;
       ``gds_digest: FAIL 1 of 34 layers differ: 10/0``, as it must
   * - ``make eco``, then ``make signoff``, on that base
     - 3f461c9
     - 1 h 37 min 53 s: edit and routing 15 min 35 s, the sign-off tool 1 h 1 min 33 s,
       the own checks 20 min 45 s
     - SIGNOFF PASS, 30 checks (mutants 26 of 30 and 15 of 20); every own check passed
       but ``make check-config-race``, as listed
   * - ``make handoff``, then ``make handoff-compare``
     - 3f461c9
     - 8 min 40 s and 5 min 36 s
     - every view written and read back, every model within 1 ps of flat timing
   * - ``.ci/run`` on clean clones with an empty ``HOME``
     - 2eba80f, 4ae9d00
     - 21 min 12 s, 20 min 12 s
     - passed: "1 passed, 0 failed"

Its figures are the release run's. Its excerpts stay in ``runs/excerpts/release-1.2-dev-*.txt``.

Faults found on the way
-----------------------

* The first edit took a NOR2 of group c6r2, whose tie ``spare_c6r2_tielo_0_out`` climbs to
  Metal5. Routed whole, it lost a Via4, and ``frozen`` failed ``layer/Via4`` and
  ``layer/Metal5`` (``spare_c6r2_tielo_0_out (Via4_YX gone from 1526.88 610.26)``). The edit
  now passes over spares whose ties reach Via4 and stops on any net to be routed whole with
  such wiring.
* The second run failed ``parasitics`` on ``net9079`` (``1 of 57183 loaded nets have no or
  partial parasitics``). Its branch ended on its driver's via stack 0.48 um away from the
  stack's point, and the extractor joins wire pieces only at shared points. ``route.py`` now
  joins each branch to the old wire's nearest point on the same layer.
* The CI dry run of 706a212 failed the ``u_ahb`` unit bench, which expected ``STATUS`` at
  0x03 after power-up where release 1.2 reads 0x13, and the one of 1721f29 failed
  ``base-sources``: in a clean clone the build folder lies inside the checkout, where
  ``git apply`` skipped every path outside it without a word. Both were fixed.

Open at this release
====================

* ``make check-config-race`` fails (design review Y1): an rx reset that falls within a
  register write's data phase can let the rx side take a mix of old and new
  configuration words for 3 to 4 ``clk_rx_d2`` cycles. Release 1.1 behaves the same. A
  metal-only release cannot change the handshake, so it stands in ``signoff/pending`` for
  the next full-layer release.
* The control mutant bar holds with no margin: 14 of 20 (the bar) in the release run and
  in the ``--release`` run, and 15 of 20 in the development run, since one mutant
  (``brx_detect_estimator.sv:299``) is set aside as unobservable in one draw and survives
  in another.
* Dynamic IR drop is not analysed.
* The thinnest margins are release 1.1's and a metal-only release cannot move them:
  setup +0.047 ns on the ``u_derot`` table path, hold +0.051 ns at fast, ``clk_rx``
  insertion 2.584 ns against 2.7.
* The edit's diode mending and the delay cell on the set path did not act, since nothing
  needed them, so those branches of ``finish.tcl`` and ``edit.tcl`` did not run in this
  release.
