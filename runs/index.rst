=========
Run table
=========

One row per run that decided something. Slack figures are at slow_1p08V_125C in the
functional mode, hold at fast_1p32V_m40C. A dash means the run did not reach that
figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``synthesis-span.rst``
     - 47a6a1a
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 695,659 (span 4), 684,349 (span 3)
   * - ``bench-integration.rst``
     - aef7656
     - RTL bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``placement-unrepaired.rst``
     - 47a6a1a
     - detailed placement
     - -4.379
     - -1,852
     - -0.646
     - \-
     - \-
     - 825,626
   * - ``placement-repaired.rst``
     - aef7656
     - clock tree, global route
     - +0.064 (placed), -0.011 (after the tree)
     - 0
     - -0.646 (placed), -0.021 (after the tree)
     - 758 at global route
     - \-
     - 877,320 (placed), 58,469 cells after the tree
   * - ``route-first-signoff.rst``
     - 761f283
     - GDS, full sign-off
     - -0.756 (extracted)
     - -2.08
     - -0.007 (slow and fast)
     - 0
     - 1 (M2.b)
     - 998,092
   * - ``clock-insertion.rst``
     - 97ea88b
     - clock trees (four trials)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``route-second-signoff.rst`` (eco database)
     - 0333eaa
     - GDS, full sign-off
     - met (extracted)
     - 0
     - -0.124 (fast)
     - 0
     - 1 (M2.b)
     - 979,090
   * - ``route-second-signoff.rst`` (eco_hold database)
     - 065f42c
     - GDS, full sign-off
     - +0.159 (extracted)
     - 0
     - -0.018 (shift, fast)
     - 0
     - 1 (M2.b)
     - 979,850
   * - ``route-third-signoff.rst`` (fourth run, stopped)
     - d5dad2d
     - GDS, full sign-off
     - +0.023 (extracted)
     - 0
     - -0.044 (removal, shift, fast)
     - 0
     - \-
     - \-
   * - ``route-third-signoff.rst`` (fifth run)
     - dd7f38c
     - GDS, full sign-off
     - +0.023 (extracted)
     - 0
     - +0.030
     - 0
     - 0
     - 987,358
   * - ``handoff-views.rst``
     - 148f507
     - hand-off views of the dd7f38c database
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``clock-check.rst`` (final database of the fifth run)
     - a23c4a5
     - own clock check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - ``decap-fill.rst``
     - 259a1f6
     - fill with decaps, GDS, kit DRC deck in parts
     - \-
     - \-
     - \-
     - \-
     - 0 Metal1; 8 NW.b and 2,068 M2.b between abutting SRAM banks, as with plain fill
     - \-
   * - ``route-fourth-signoff.rst`` (sixth run, clean rebuild)
     - 373437e
     - GDS, full sign-off
     - +0.506 (extracted)
     - 0
     - +0.009
     - 0
     - 0
     - 976,935
   * - ``route-fourth-signoff.rst`` (decap fill on the sixth run's database)
     - 977b572
     - fill with decaps, GDS, sign-off checks that fill can change
     - +0.506 (extracted)
     - 0
     - +0.009
     - 0
     - 0
     - 976,935 (decaps 820,488 more)
   * - ``route-fifth-signoff.rst`` (seventh run, clean rebuild)
     - c429c42
     - GDS, full sign-off, hand-off views
     - +0.231 (extracted, recovery); +0.393 on data
     - 0
     - +0.048
     - 0
     - 0; kit NWell and Metal tables 0
     - 977,160
   * - ``release-1.0.rst``
     - c429c42
     - release 1.0, SIGNOFF OPEN (mutants)
     - +0.231
     - 0
     - +0.048
     - 0
     - 0
     - 977,160
   * - ``route-fifth-rebuild.rst`` (eighth run, rebuild on a new machine)
     - 33383cc
     - GDS, full sign-off, hand-off views; every figure as in the seventh run; read
       afterwards with the clock derates in, ``clk_rx`` skew 0.674 ns
     - +0.231 (extracted, recovery); +0.393 on data
     - 0
     - +0.048
     - 0
     - 0; kit NWell and Metal tables 0
     - 977,160
   * - ``layout-checks-1.1.rst`` (own layout checks on the release 1.0 rebuild)
     - 2bc6bc5
     - release 1.0's final database; the outline, abutment and Metal5 keep-out checks fail as
       they must there
     - \-
     - \-
     - \-
     - \-
     - 17 layers past the outline; 8,794 kit markers at the seams; 2,276.7 um² of Metal5 in
       the keep-out
     - 977,160
   * - ``handoff-views-1.1.rst`` (views of the release 1.0 rebuild)
     - d4854f4
     - early and late models per mode and corner, SDC per corner, netlist checked against the database
     - \-
     - \-
     - \-
     - \-
     - \-
     - 977,160
   * - ``clock-skew-ocv.rst`` (own clock check with OCV; rebalance stage on a copy of
       the release 1.0 rebuild's ``antennas.odb``)
     - d3a60b9
     - rebalance stage, detailed route of 13 clock nets
     - +0.391 (extracted, one corner)
     - 0
     - -0.013 (fast, before the eco stages)
     - \-
     - 0 (router)
     - \-
   * - ``route-sixth.rst`` (development run of release 1.1, builds A and B)
     - 39a28f8 (A), 26ace99 (B)
     - GDS; A full sign-off (SIGNOFF FAIL on shift-mode fanout of the spare flip-flops' scan
       enables, fixed at 98a2642; record and mutants as noted), B timing checks and own checks
     - A +0.072, B +0.089 (extracted)
     - 0
     - A +0.050, B +0.050
     - 0
     - 0 (A, sign-off DRC)
     - 979,223 (A)
   * - ``release-1.1.rst`` (release run of release 1.1)
     - 4b3af86 (flow built from empty at 1c1361f, same stage inputs)
     - GDS, full sign-off: SIGNOFF OPEN, the mutant bar alone; every own check and the hand-off views pass
     - +0.047 (extracted)
     - 0
     - +0.051
     - 0
     - 0 (sign-off DRC, kit tables, kit tables with abutting neighbours)
     - 978,842
   * - ``release-1.1.rst``, section "Clean rebuild at the release commit"
     - 4b3af86 (clean clone, empty build folder, new machine)
     - GDS, full sign-off: SIGNOFF OPEN, the mutant bar alone; recorded figures equal the release run's; hand-off views and comparison pass
     - +0.047 (extracted)
     - 0
     - +0.051
     - 0
     - 0 (sign-off DRC)
     - 978,842
   * - ``eco-trial-1.1.rst`` (metal-only ECO trial on a copy of release 1.1's database)
     - 6a1cf4e scripts, database rebuilt at dbe044a
     - routed ECO and GDS; sign-off checks frozen, logic, layout, decks and timing (SIGNOFF
       PARTIAL, 19 of 19 run passed); keep-out, outline and clock checks pass
     - +0.047 (extracted)
     - 0
     - +0.051
     - \- (not reported by the incremental route)
     - 0 (sign-off DRC)
     - 978,842
   * - ``eco-version2-1.1.rst`` (ID version 2, a functional metal-only ECO on a copy of release 1.1's database)
     - ea6994c scripts, database rebuilt at dbe044a
     - routed ECO and GDS; sign-off checks function, logic, layout, decks, power and timing
       with the patched design (SIGNOFF PARTIAL, 27 of 27 run passed; the run at 8ea5e85
       failed the fanout limit); keep-out, outline, clock and scan shift checks pass
     - +0.047 (extracted)
     - 0
     - +0.051
     - \- (not reported by the incremental route)
     - 0 (sign-off DRC)
     - 978,842
   * - ``release-1.2.rst``, section "Development run" (release 1.1 rebuilt from its
       sources and held to its GDS digest, the metal-only edit, sign-off and hand-off views)
     - 3f461c9 (base rebuilt from empty at d198e06)
     - routed ECO and GDS; SIGNOFF PASS, 30 checks; every own check but the listed
       ``check-config-race``; hand-off views and comparison pass
     - +0.047 (extracted)
     - 0
     - +0.051
     - \- (not reported by the ECO route)
     - 0 (sign-off DRC; the ECO router's own check 0)
     - 978,842
   * - ``release-1.2.rst`` (release run of release 1.2: the base from empty and held to
       release 1.1's digest, the edit, sign-off, own checks and hand-off views)
     - 2bcae23 (clean clone, empty build folder)
     - routed ECO and GDS; SIGNOFF PASS, 30 checks (``frozen`` 12 of 12); every own check but the listed
       ``check-config-race``; hand-off views and comparison pass
     - +0.047 (extracted)
     - 0
     - +0.051
     - \- (not reported by the ECO route)
     - 0 (sign-off DRC, kit tables, kit tables with abutting neighbours)
     - 978,842
   * - ``release-1.3-development.rst``, section "Trial flows" (RTL with the derotator's
       mend alone, flow of 7075cd3)
     - 1a7c4ec
     - GDS; the sign-off's layout checks, 12 of 13 passed, ``electrical`` failed on one
       weak driver's slew (2.874 ns against 2.507)
     - +0.753 (extracted)
     - 0
     - +0.051
     - 0
     - 0 (sign-off DRC)
     - 978,140
   * - ``release-1.3-development.rst``, section "Trial flows" (RTL with the ``u_ahb`` and
       ``u_cdc`` mends as well)
     - 621bd24
     - global route, stopped by ``GRT-0232`` at the first incremental route
     - \-
     - \-
     - \-
     - 5 gcells at the first route
     - \-
     - \-
   * - ``release-1.3-development.rst``, section "Development flow" (first attempt)
     - b699c0b
     - GDS; sign-off stopped after ``parasitics`` and ``slack`` failed on one net left
       without wires by the shift-mode hold stage
     - \-
     - \-
     - -0.027 (the open net)
     - 0
     - \-
     - \-
   * - ``release-1.3-development.rst``, section "Second attempt"
     - 797f957
     - GDS, full sign-off: SIGNOFF FAIL, 27 passed, ``rtl`` (276 registers of
       ``u_detect.u_correlator``) and ``goals`` (die 2.9298e6 um2) failed; every own
       check passes
     - +0.508 (extracted)
     - 0
     - +0.040
     - 0
     - 0 (sign-off DRC, kit tables, kit tables with abutting neighbours)
     - 1,000,607
   * - ``release-1.3-run.rst``
     - 4772df2
     - GDS, full sign-off from a clean clone: SIGNOFF PASS (29 checks); every own check
       passes but ``make check-clocks`` (clk_rx skew 0.636 ns, insertion 2.739 ns;
       clk_rx_d2 skew 0.650 ns)
     - +0.718 (extracted)
     - 0
     - +0.029
     - 0
     - 0 (sign-off DRC, kit tables, kit tables with abutting neighbours)
     - 998,090
   * - ``release-1.3.rst`` (release run of release 1.3, and the trial of the clock
       rebalance stage's late side beside it)
     - 2e8f4b0 (clean clone, empty build folder)
     - GDS, full sign-off: SIGNOFF PASS (29 checks) and every own check (clk_rx skew
       0.570 ns, insertion 2.640 ns); hand-off views and comparison pass
     - +0.719 (extracted)
     - 0
     - +0.029
     - 0
     - 0 (sign-off DRC, kit tables, kit tables with abutting neighbours)
     - 998,009
   * - ``release-1.4.rst`` (release run of release 1.4, and the trial of dfd2fd1 with
       the eco stage's long-net buffer beside it)
     - 7244768 (clean clone, empty build folder)
     - GDS, full sign-off: SIGNOFF PASS (29 checks) and every own check (clk_rx skew
       0.501 ns, insertion 2.566 ns); hand-off views and comparison pass
     - +0.474 (extracted)
     - 0
     - +0.051
     - 0
     - 0 (sign-off DRC, kit tables, kit tables with abutting neighbours)
     - 1,019,833
