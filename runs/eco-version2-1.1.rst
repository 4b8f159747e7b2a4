==============================================
ID version 2 as a metal-only ECO (1.1)
==============================================

The metal-only trial (record "Metal-only ECO trial with the spare cells") used spare
cells only for edits that keep the function. This run makes a functional change the way
a change after tape-out would be made: the ID register reads version 2
(``0x4252_5802`` in place of ``0x4252_5801``), with two spare muxes of one group and
nothing but connections and wires changed. It works on a copy of release 1.1's final
database and writes only under ``build/eco-version2/``. The release is unchanged.

The ECO follows the project's rule for ECOs: the RTL and the scripts of release 1.1 stay
as they are. The RTL, bench and interface change is a patch (``eco/version2/design.patch``)
that ``make eco-version2`` applies to a copy of ``rtl/``, ``tb/`` and ``doc/``, with a
``design.json`` that names the copy. The copy is synthesised with the release's settings
for the equivalence check, and the sign-off runs with the release's limits, the patched
design, the new synthesis and a ``[frozen]`` table against the released database.

Targets
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - ID read on the RTL and on the final netlist
     - ``0x4252_5802`` (the patched bench's checks in the ``ahb`` run and after each reset)
   * - Cells against the released database
     - none added, removed, resized or moved; ports, pins, pin order, outline, base
       layers (fill included) and clock trees unchanged
   * - Function
     - the final netlist proved equal to the patched RTL's synthesis, and different from
       the release's synthesis at ``hrdata[0]`` and ``hrdata[1]`` alone
   * - Every other sign-off check that the ECO can touch
     - the release's limits (signoff/brx.limits.toml)
   * - Keep-out, outline, clock trees, scan chains
     - the project's own checks pass on the ECO's database

The edit
========

The read mux is combinational from the registered address and ``read_phase`` to
``hrdata``, and the ID's term is a constant. Version 1 has bit 0 set and bit 1 clear, and
version 2 the reverse. At offset 0 the old ``hrdata[0]`` is therefore ``read_phase``, which
is exactly what the new ``hrdata[1]`` must be. So two muxes serve, each in front of a
port's output buffer:

.. code-block:: text

   hrdata[0] = offset 0 ? 0             : old hrdata[0]
   hrdata[1] = offset 0 ? old hrdata[0] : old hrdata[1]

The select must be the decode of offset 0. ``eco/version2/decode.py`` simulates the
combinational fan-in of ``hrdata[0]`` in the released netlist over 8,192 random patterns,
half of them with the address register at 0, and lists every net that is high or low
exactly at offset 0. It found two: the NAND ``_132182_`` (``_052494_``, low at offset 0, 2
loads) and the inverter behind it (``_052496_``, high, 8 loads). The simulation only finds
the net; the proof is the sign-off's equivalence check below.

``eco/version2/eco_version2.tcl`` takes the group nearest to the two output buffers and
the decode's driver, c7r1 (567 um to the three in all), moves the muxes' inputs from their
tie net, and connects their outputs to new nets into the output buffers:

.. code-block:: text

   spare_c7r1_mux2_0: A0=spare_c7r1_tielo_1_out A1=net9154 S=_052494_ X=eco_version2_hrdata_0
   spare_c7r1_mux2_1: A0=net9154 A1=net9165 S=_052494_ X=eco_version2_hrdata_1

The six nets whose pins changed were routed again (``global_route -start_incremental``,
the nets' wires destroyed, ``detailed_route``), and the antenna check found no break, so
no spare diode was connected.

.. list-table::
   :header-rows: 1

   * - Net
     - Released length (um)
     - ECO length (um)
   * - ``_052494_`` (decode, NAND output)
     - 33.4
     - 294.2 (233.5 on Metal4)
   * - ``net9154`` (old ``hrdata[0]``)
     - 174.4
     - 307.8
   * - ``net9165`` (old ``hrdata[1]``)
     - 423.5
     - 313.0
   * - ``eco_version2_hrdata_0``, ``eco_version2_hrdata_1``
     - new
     - 150.1, 130.4

The first run and its fault
===========================

The first version of the finder printed only nets that are high at offset 0, and the
edit put both mux selects on the inverter's output ``_052496_``, which already drove 8
pins. That sign-off run (commit 8ea5e85) failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 155 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst _132184_/Y 10 (at most 8)

The other checks that had finished by then passed (frozen, equiv, slack, structure and
ten more); the run was stopped there. The finder now lists both polarities with their
loads and takes the net with the fewest, the script swaps the mux inputs for a select
that is low at offset 0, and it stops on a net that two more loads would put over the
kit's fanout limit of eight (commit ea6994c). The run below is of that commit.

What was run
============

On the final database of release 1.1, rebuilt at commit dbe044a (flow inputs equal to
release 1.1's), at six threads:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
     - Result
   * - ``make eco-version2``
     - patch and synthesis 1 min 30 s; the edit and routing 36 min, of which 29 min
       is the detailed router's pass over the whole design
     - two muxes connected, 6 nets routed again, no router violation, no antenna break;
       GDS streamed by the flow's own rule
   * - ``make eco-version2-signoff``: ``signoff run`` with
       ``--only design,bench,size,gatesim,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals -j 8``,
       then ``check-keepout``, ``check-gds-outline``, ``check-clocks``, the paths
       through the muxes and ``check-scan``
     - 75 min 28 s (the sign-off's DRC 4,152 s, ``rtl`` 2,708 s, ``gatesim``
       2,170 s)
     - SIGNOFF PARTIAL, as ``--only`` gives: all 27 checks run passed; every own check
       passed
   * - ``make eco-version2-fault``
     - 2 min 18 s
     - ``equiv`` fails against the release's synthesis, on ``hrdata[0]`` and
       ``hrdata[1]`` alone, as it must

The excerpts are in ``runs/excerpts/eco-version2-1.1.txt``.

Results
=======

- Function. The patched bench passes on the patched RTL (``bench``, 14 of 14 items) and
  on the patched synthesis and the ECO's final netlist from three random starts and from
  all ones (``gatesim``, 20 of 20), so the ID reads ``0x4252_5802`` at the ports. ``equiv``
  proves the final netlist equal to the patched RTL's synthesis (6 of 6), and ``rtl``
  proves its 102 outputs equal to the patched RTL (107 of 24,508 register compare
  points in the correlator's adder trees rest on random runs, as in the release).
  Against the release's synthesis, ``equiv`` fails on ``hrdata[0]`` and ``hrdata[1]``
  and nothing else (``make eco-version2-fault``).
- ``frozen``, against the released final database: ports, pins, pin order, outline,
  placement, base layers (fill included) and clock trees unchanged; 0 cells added,
  removed, resized or moved; 15 nets rerouted (the 6 whose pins changed and 9
  neighbours that the router rewired).
- Layout: ``drc`` (the kit's deck), ``lvs``, ``routing``, ``antenna``, ``grid`` and
  ``placement`` pass. The keep-out holds no Metal5 of the block, every GDS shape lies
  inside the outline, and the scan shift simulation passes through all eight chains.
- Timing: every corner in both modes passes, with the release's worst figures (setup
  +0.047 ns, hold +0.051 ns), on paths the edit does not touch. The paths through the
  muxes run from the address register to ``hrdata[1:0]`` with 3.689 ns of setup slack at
  slow (the output budget is 10 ns of the 20 ns ``hclk`` period) and 10.5 ns of hold
  slack at fast. Skew and insertion delay are the release's (``clk_rx`` 0.473 ns,
  2.584 ns), since the trees are untouched.
- Power 37.61 mW and static IR drop 0.34% on VDD and 0.11% on VSS, as in the release to
  the figures' precision.

Not run, and what the ECO does not show
=======================================

- No spare flip-flop was used. A change that takes one off its tie, with the chains
  still whole, is not shown.
- The diode mending did not act, since no net broke an antenna rule.
- ``mutants`` and ``coverage`` were not run on the patched bench, and the lock check does
  not apply to a patched copy.
- The resynthesised netlist is not the final netlist's source: synthesis of the patched
  RTL maps differently (382 more ``sg13g2_buf_1`` and other changes across the design),
  and only the equivalence proof ties the ECO to it. That is how a metal-only change is
  checked, since no cell may be added.
