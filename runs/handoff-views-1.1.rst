=================================
Hand-off views of release 1.1
=================================

We rewrote the hand-off views so that a chip can time brx for setup and hold at every
corner in both modes, and checked them on the final database of the release 1.0
rebuild of the eighth run (commit 33383cc, whose flow is release 1.0's), kept
outside the repository. Its ``final.odb``, ``final.gds``,
``final.def``, ``final.v``, ``final.spef``, ``final.slow.spef``, ``final.fast.spef`` and
stamps were copied into ``build/flow``. Release 1.1 adds a Metal5 routing obstruction
over the keep-out square, and that database has none, so a scratch script added one
over the same 220 um square as the Metal1 to Metal4 obstructions to the copy of
``final.odb``. Its routes were not changed, and 2,278 um² of Metal5 signal wiring still
crosses the square, so for the abstract this run shows only the mechanics. Every
figure below comes from that database. make was told to take the flow's results as
they are:

.. code-block:: text

   make -o build/flow/final.odb -o build/flow/final.gds -o build/flow/final.def -o build/flow/final.spef handoff
   make ... handoff-compare
   make ... handoff-compare-fault handoff-lvs-fault handoff-fault

From an empty ``build/handoff``, ``make handoff`` took 9 min 38 s with two threads a
session, most of it in the six model sessions of about a minute each. A later run
rebuilt the models and gave byte-identical views. ``make handoff-compare`` then took 4 min 56 s with
three jobs of one thread each (twelve flat sessions of about 70 s, and six chip-level
reads of under two seconds). Every command above was run last at 3bd339b, with the
same output (``handoff-compare`` 5 min 24 s).

Timing models
=============

Release 1.0 gave one model per corner from ``write_timing_model``. That command keeps
one clock-to-output per output, its latest path's, since the model maker fixes the
analysis to max, and a chip tool then uses it for hold as well. It also sets the SDC's
derates aside and counts the clock pin's driver into every arc. So a chip read hold
on ``hrdata[4]`` from 5.793 ns at slow, and shift mode had no model.

Each mode (func, shift) and corner (slow, typ, fast) now has a session that times the
committed SDC flat with its 5% derates, as the sign-off does, and reads every port's
setup, hold, earliest and latest clock-to-output from full path reports, rise and
fall apart, counted from the clock pin and the data pin. The reports are read as text,
because OpenSTA shows an input driver's delay only on the port's line there (its JSON
report and the path API put it into the first wire). ``write_timing_model`` still
writes the pins, their capacitance and each output's table over load. Every value is
then replaced: the early model takes the earliest clock-to-output and the late model
the latest, both take the same setup and hold, and the clock pins' insertion delay
becomes the earliest early and the latest late register arrival. The shift typical
models come with the session that measures the shift SDC's typical arrivals.

``make handoff-compare`` times each case flat again in its own session, then reads the
early model with ``-min`` and the late model with ``-max`` into a netlist that holds
brx alone, driven by ``sg13g2_buf_4`` and loaded with 10 fF as in sign-off, and times
it in ``sta`` without derates. Every arc must match flat timing within 1 ps, and every
flat figure must have its arc. The early figures that this read returned on min paths
show that OpenSTA took them from the ``-min`` library. The first version set each output table at 10 fF, and
the stream outputs read up to 4.3 ps late at slow
(``desc_tdata[15] hclk late rise: model 2.1561 flat 2.1527 ns``), because a chip tool
reads the table at its load plus the pin's own capacitance, the block's 2 fF of wire
behind the pin. Set at 10 fF plus that capacitance, every arc matched:

.. code-block:: text

   func slow_1p08V_125C: 726 flat figures, 726 model figures, largest difference 0.0000 ns;
     stand-alone SDC's slack off by 0.0005 ns at most; tolerance 0.001 ns
   shift fast_1p32V_m40C: 780 flat figures, 780 model figures, largest difference 0.0000 ns;
     stand-alone SDC's slack off by 0.0005 ns at most; tolerance 0.001 ns

The worst figure of each port group in ns, setup and hold at the pin and the earliest
and latest clock-to-output at 10 fF. The models read the same figure in every cell to
within 1 ps (the logs print both), so one column serves for each case:

==============  =====  =========  ========  =========  ==========  =========  ==========
Group           Check  func slow  func typ  func fast  shift slow  shift typ  shift fast
==============  =====  =========  ========  =========  ==========  =========  ==========
samples         setup  -0.005     -0.039    -0.056     -0.005      -0.039     -0.056
samples         hold   1.093      0.711     0.503      1.093       0.711      0.503
AHB inputs      setup  2.821      1.671     1.006      2.821       1.671      1.006
AHB inputs      hold   0.641      0.420     0.290      0.641       0.420      0.290
AHB outputs     late   6.166      3.697     2.307      6.166       3.697      2.307
AHB outputs     early  1.762      1.105     0.743      1.762       1.105      0.743
stream outputs  late   2.153      1.337     0.870      2.153       1.337      0.870
stream outputs  early  1.388      0.887     0.595      1.388       0.887      0.595
TREADY          setup  4.114      2.334     1.368      4.114       2.334      1.368
TREADY          hold   0.217      0.172     0.136      0.217       0.172      0.136
scan inputs     setup  0.201      0.099     0.054      3.994       2.297      1.332
scan inputs     hold   1.353      0.888     0.614      1.353       0.888      0.614
scan outputs    late   3.361      2.121     1.416      3.513       2.224      1.492
scan outputs    early  1.941      1.188     0.785      1.941       1.188      0.785
``rst_rx_n``    setup  no arc     no arc    no arc     5.414       3.127      1.827
``rst_rx_n``    hold   no arc     no arc    no arc     0.541       0.418      0.361
==============  =====  =========  ========  =========  ==========  =========  ==========

The ports on the two sides are the same paths in both modes, so those rows agree. In
shift ``scan_en`` reaches every scan enable and clock gate, and ``rst_rx_n`` acts on the
domain directly. In functional mode the AHB group's worst setup is ``hresetn`` and its
worst hold ``hwdata[29]`` (``hwdata[16]`` at fast), the stream group's latest output
``desc_tdata[15]`` and the AHB group's ``hrdata[6]``.

Against release 1.0's views on the same database (old figures from its own
``make handoff-compare`` at slow, which counted the clock pin's driver into flat
timing):

======================================  ====================  ===========================
Figure at slow, ns                      Release 1.0 model     Release 1.1 models
======================================  ====================  ===========================
earliest ``hrdata[4]`` clock-to-output  5.793 (flat 1.867)    1.762 (flat 1.762)
latest ``hrdata[6]`` clock-to-output    5.793 (flat 6.282)    6.166 (flat 6.166)
sample inputs' setup                    -0.144 (flat -0.022)  -0.005 (flat -0.005)
AHB inputs' hold                        0.505 (flat 0.762)    0.641 (flat 0.641)
shift mode                              no model              early and late, each corner
======================================  ====================  ===========================

Stand-alone constraints
=======================

Release 1.0 had one stand-alone SDC a mode, with the late arrival at slow and the early
arrival at fast folded in. On this database it read output setup 0.70 ns optimistic at
fast (``hrdata`` slack 8.272 against 7.573 ns) and sample input setup 1.19 ns pessimistic
there. There is now one SDC a mode and corner. Read in place of the committed SDC in
its own session, each gives the committed SDC's slack on every port within 0.5 ps,
the rounding of the folded arrivals, in all six cases.

Netlist with supplies
=====================

We first tried the kit's LVS deck on the final GDS, extraction only
(``run_lvs.py --run_mode=deep --net_only``, one thread) under a one-hour limit. It read
the layers in a minute and extracted the devices in 19 minutes, then stayed in its
netlist step (the last log line, at 24 minutes and 1.9 GB, is
``[layout_netlist] Apply RF MOS model mapping and rfmode parameter.``) until the limit
stopped it at 60 minutes, with no extracted netlist and no comparison. A full run would
also need the hand-off netlist written as SPICE. ``check_lvs.tcl`` therefore holds
``brx_lvs.v`` to the database: every instance but the fill cells with its master, every signal pin on
the net that the database gives it, and every supply pin on ``VDD`` or ``VSS`` as the
database connects it:

.. code-block:: text

   build/handoff/verilog/brx_lvs.v: 128171 instances, 442487 connections; 442199 pins
     checked against the database, 256351 of them supply pins
   netlist and database agree

The netlist writes each open bit of an SRAM bus as a net ``_NC<n>`` of that pin alone,
and the check requires each such net to be used once. The sign-off run of the same
database passed its own LVS, which extracts the GDS and puts every pin on the net that
the database gives it (``top/brx pass compared 158862 instances, 57967 nets and 213
ports``; the 30,691 instances more than the netlist's are fill cells). Together the two
tie ``brx_lvs.v`` to the GDS, although no tool compared them directly.

Abstract over the keep-out
==========================

``views.tcl`` cut the square out of the abstract's obstructions on Metal1 to Metal5,
where the database has keep-out obstructions, and on TopMetal1, where the abstract had
closed the whole block although the square holds only the six supply straps, which the
abstract keeps as pins (146 obstructions cut). The read-back found no obstruction over
the square on Metal1 to TopMetal1 and three straps of each supply across it. The notes
give the straps (``VSS`` at x = 845.2, 920.8 and 996.4 um, ``VDD`` at 883.0, 958.6 and
1,034.2 um, 2.2 um wide), 45,496 um² of free TopMetal1 and the block's wires left
inside the square (Metal5 2,278 um², the others none). On the unmodified copy of the
release 1.0 database the script stops as it must:

.. code-block:: text

   Error: views.tcl, 56 views: no keep-out obstruction on Metal5, found them on Metal1 Metal2 Metal3 Metal4

Checks on broken inputs
=======================

.. code-block:: text

   $ make ... handoff-compare-fault
     rx_valid clk_rx setup rise: model 0.0453 flat -0.0047 ns
   model and flat timing disagree in 1 places
   comparison failed on the shifted arc, as it must
   $ make ... handoff-lvs-fault
     netlist puts u_detect.u_ram_pre.u_macro/VDDARRAY! on VSS, the database on VDD
   netlist and database disagree in 1 places
   netlist check failed on the moved supply pin, as it must
   $ make ... handoff-fault
     abstract lacks rx_valid
     abstract has rx_valid_renamed, which the netlist lacks
     abstract: obstruction on Metal5 over the keep-out, (950.000 380.000) (951.000 381.000)
   view check failed on the renamed pin and the obstruction, as it must
   Warning 366: brx_func.sdc line 58, port 'rx_valid_renamed' not found.
   SDC check failed on the renamed port, as it must

Not covered
===========

* ``make handoff-compare`` holds the models at the sign-off's port conditions only. A
  scratch run of the same comparison with 50 fF on every output (func, slow; flat
  timing with the SPEF read again after the load) gave the late model 2.4 to 3.7 ps
  early and the early model 1.9 to 6.5 ps late, since the tables' slope carries no
  derate. The integration notes give these figures. Other loads and input slews were
  not run.
* The database has Metal5 routes in the square, so the abstract's opening on Metal5 is
  true only once the release 1.1 flow keeps them out. The notes' wire count must then
  read 0.
* The fast models read the SRAM at -55 C, the kit's only fast view, against -40 C for
  the cells.
* The netlist with supplies was checked against the database, not against the GDS, and
  the GDS is the one that the flow streamed, copied unchanged.
